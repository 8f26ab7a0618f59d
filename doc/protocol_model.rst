============================
Daphnite-EBR protocol models
============================

Slice assembly is checked by two Murphi models, run with rumur. The message
model (``model/slice_protocol.m``) follows fragments from the link senders
through the assigner, scheduler and output units to a downstream receiver,
one unit action per rule. The pipeline model (``model/assigner_pipeline.m``)
follows the assigner's read-modify-write pipeline one clock edge per rule and
compares every decision with a sequential slice table kept beside it. A
message that a state does not expect is an error in both models.

``make model`` builds both into ``build/model/`` and runs them. A run fails
when rumur reports an error or a deadlock, or when it has not finished after
300 s. The generated C is compiled with ``gcc -O2 -mcx16`` and every verifier
uses four threads.


Message model
=============

Each link sender sends its fragments in slice order as a head, one data word
and a tail, into an ingress FIFO. The assigner takes one head at a time and
joins, drops or opens a slice with the rules of the specification, section
Core datapath. The scheduler moves data and tail words of open inputs
through a crossbar register, one per output, and discards the words of
inputs in DISCARD. The output unit writes the word into the fragment's region
of the slot, marks tails, completes slots, times them out, hands releases to
the assigner, drains the oldest ready slot when it has a credit and frees
the slot. The receiver returns credits one slice at a time.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Chip
   * - inputs, outputs
     - 2, 2
     - 4, 4
   * - slots per output
     - 2
     - N (4 to 8)
   * - slice table entries, slice numbers
     - 4, 8 (one tag bit)
     - 256, 65536
   * - ingress FIFO
     - 2 words
     - 8 words
   * - data words per fragment
     - 1
     - 0 to 16
   * - initial credits per output
     - 1
     - CREDIT_INIT
   * - link skew
     - under 2 slices
     - under TIMEOUT

The faults are a lost fragment (discarded whole at ingress), a link reset,
and a timeout of a slot whose fragments could still arrive. The constant
FAULTS bounds how many of them one run may contain. A timeout of a slot whose
missing fragment can no longer arrive is always allowed, so a lost fragment
never leaves a slot open for good.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Form
   * - a slot holds one slice
     - every word written into a slot carries the slot's slice number, and
       no two open slots hold one slice
   * - each fragment lands in its own region
     - the word's input equals the region it is written to, and a region
       takes one data word and one tail
   * - no word of a timed-out fragment lands in a later slice
     - a write reaches only an open slot, or a timed-out slot that drops it.
       A write to a free or complete slot is an error
   * - slices leave oldest ready first, fragments in input order
     - the drain takes the ready slot of lowest assignment rank, the ranks
       of an output's slots stay a permutation, the receiver sees fragments
       0 and 1 of one slice in order and no fragment before its tail or its
       timeout
   * - a released slice is never opened again
     - a slice opened while a head of it can still arrive may not open a
       second time (a ghost flag per slice number)
   * - table and slots agree
     - a valid entry points at a slot that holds its slice, and a release
       that matches an entry points at the slot that sent it
   * - credits
     - the receiver never holds more slices than its credits, and a credit
       is never returned above the initial count
   * - FIFO front
     - an idle input faces a head, an open or discarding input faces a data
       word or a tail
   * - no deadlock
     - no state without an enabled rule, and from every state the model can
       return to idle (every FIFO empty, every slot free, every credit back)


Pipeline model
==============

The pipeline model follows the assigner as built (``rtl/assigner.sv``), one
clk_core edge per rule. It holds the slice table macro with its read
register, the valid and used flip-flops, every pipeline register that a
decision, a pop or a release acknowledge reads, the in-flight markers, the
head arbiter, the two registers of the output choice and the holdoff
counter. The scheduler, the output units and the ingress FIFOs appear only
through the signals the assigner exchanges with them.

.. list-table:: Stages
   :header-rows: 1
   :widths: 12 10 78

   * - Stage
     - Cycle
     - Work
   * - issue
     - t
     - one operation enters. A release of an output whose release_valid is
       set and that has no release in flight goes first (lowest output),
       else a head at the front of an idle input with no head in flight
       (round robin). Nothing enters while a head is in decide, because that
       head may write the table in the next cycle. The table address is
       registered.
   * - read
     - t + 1
     - the macro reads the entry at the edge that ends the cycle
   * - access
     - t + 2
     - the read register takes the macro output, and the valid and used
       flags of the index are sampled, at the edge that ends the cycle
   * - decide
     - t + 3
     - decision from the read register and the sampled flags. The entry and
       flags of the commit stage, and else of the retire stage, replace them
       when those stages write the same index. A join or an opening
       registers the table write.
   * - commit
     - t + 4
     - the macro writes the entry and the flags take the new valid and used
       bits at the edge that ends the cycle. head_pop (from the one-hot
       commit_select), the assignment to the scheduler and the output unit,
       and release_ready leave this stage, and head_busy or release_busy is
       cleared.
   * - retire
     - t + 5
     - holds the write of the cycle before for forwarding

A head that finds no entry and no candidate slot, or meets the holdoff,
is not assigned. It stays at the front of its FIFO and is issued again once
its head_busy has cleared. The candidate is registered twice after
slot_free, which is itself registered from the descriptor state, so an
opening shows in the candidate in the fourth cycle after its decision. The
holdoff of four cycles after each opening covers the three cycles before.
No head reaches decide in the third of them, because nothing is issued
while the opening head is in decide, so in the model a holdoff of two
cycles still passes and one cycle fails.

The environment acts between clock edges:

* A head of any slice number can reach the front of an idle input whose FIFO
  is not held in reset. A sender repeats a slice number only once no slot
  holds that slice (the sender rule). Senders that number their slices in
  order keep it, with the exceptions given under Limits.
* The scheduler takes the tail of an assigned fragment at any later time.
* An open slot can time out at any edge, and it completes once every input
  has joined it. A closed slot ends its drain and hold at any time and is
  freed at the first edge after that at which its release is not pending or
  is acknowledged. release_valid and release_slot follow the output unit.
* The link reset, as the core sees it, rises at any edge and is held for at
  least four cycles. The FIFO read side is cleared from the edge after the
  link reset appears until the edge after it ends.
* The choice stage may pick any output with a free slot, so both values of
  ASSIGN_MODE and every credit state are covered. The slot is the lowest
  free one of that output.

The model keeps a sequential table beside the pipeline, to which every
operation is applied at its decide cycle. The checks are:

* the valid and used flags, the tag and, for a valid entry, the output,
  slot and mask that a decision uses equal the sequential table
* an opening gets a slot that is free and shown free in slot_free
* a join goes to a slot that holds its slice, and a valid entry points at a
  slot that holds its slice
* a release clears only an entry that points at its own slot, and
  release_ready reaches an output whose release is valid, for that slice
* the popped head is the one decided, and an assigned input is idle
* commit_select equals the decode of commit_source
* the table is never read and written in one cycle
* head_busy and release_busy are set exactly while one operation of their
  input or output is in the pipeline
* no deadlock, and from every state the pipeline can empty and every slot
  be freed

Fields that no decision reads are undefined in the model: the output, slot
and mask of an entry that is not valid, the tag of an unused entry, the
read register when no operation reaches decide, and the contents of stage
and commit registers in cycles in which their clock gate is closed. Murphi
stops on any read of an undefined value, so a forward or a pulse that relied
on such a field would fail the run.

.. list-table:: Pipeline sizes
   :header-rows: 1

   * - Item
     - Model
     - Chip
   * - inputs
     - 2
     - 4
   * - outputs, slots per output
     - 1, 1
     - 4, N
   * - table entries, slice numbers
     - 2, 4 (one tag bit)
     - 256, 65536
   * - open holdoff
     - 4 cycles
     - 4 cycles
   * - link reset in clk_core
     - at least 4 cycles
     - at least 13 cycles (100 ns)


Rules of the specification
==========================

These rules were settled while the models were written. Each one is needed,
because the model fails when it is removed (see Results). PM-3 to PM-5 were
first written for the planned pipeline and are given here in the form the
RTL takes, which the pipeline model checks. PM-3 in this form has not been
removed in turn.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Rule
     - Text
   * - PM-1
     - An output writes a word or a tail only while the slot is OPEN. Once a
       slot has timed out it drops every write, including while it drains.
       A write to a FREE or COMPLETE slot, or to a slot that drains after
       completing, cannot occur.
   * - PM-2
     - A drain that is in progress when the output sees the link reset
       (credit_rst_n low) returns to its COMPLETE or TIMED_OUT state. After
       the reset it starts again from fragment 0 and takes a credit from the
       reloaded count. A drain that had sent its last fragment is not
       repeated.
   * - PM-3
     - A release is applied to the table in its decide stage, three cycles
       after its transfer, in order with the heads. A head decided before
       that still finds the entry valid and joins, and the scheduler refuses
       the join (PM-7). A head decided after it is late. While the entry is
       valid, a head of the same index and another slice[15:8] is late, so
       no other slice can take the entry before the release reaches it.
   * - PM-4
     - The decide stage takes the entry and the flags written by the commit
       stage, and else by the retire stage, when they have its index. No
       read is issued while a head is in decide, so a read and a write
       never share the table port. With these two measures no other
       forwarding is needed.
   * - PM-5
     - After each opening no head opens a slot for four cycles, because the
       candidate slot shows an opening only in the fourth cycle after its
       decision.
   * - PM-6
     - A timed-out slot becomes FREE only after the assigner has taken its
       release and no granted word for it is still in the crossbar register.
   * - PM-7
     - The timeout moves every input whose open fragment targets the slot to
       DISCARD, and the scheduler refuses a join into a slot that is not
       accepting. A refused fragment is discarded and not counted in
       IN_LATE.
   * - PM-8
     - The used bit stays set when an entry is released, so a head of a
       released slice is late and never opens it again.

The models also assume the following of the environment. The downstream
receiver empties its buffer at rst_link_n and returns no credit for slices
it held before, which is what loading CREDIT_INIT at the release presumes.
Link skew stays below the timeout. Every slot is freed before the slice table
comes round to its index again, which the chip gets from its timeout and
drain being far shorter than 256 slice periods.


Results
=======

The first three findings below were counterexamples to the models as first
written, before the rule in question was added. PF-1 was found on the
planned pipeline. PF-2 was found on the pipeline as built, with senders
that could repeat any slice number at any time.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Finding
     - Trace
     - Rule, bench run
   * - MF-1
     - Input 0 opens slice s in slot k. Its data word is granted into the
       crossbar register. In the same cycle slot k times out, input 0 goes
       to DISCARD, and slot k, being the oldest ready slot with a credit,
       starts to drain. The granted word then reaches slot k, which is no
       longer TIMED_OUT, and the write hit the error for a slot that is not
       open.
     - PM-1. +test=errors, M1-1
   * - MF-2
     - Input 1 opens slice s, input 0 loses its fragment and the slot times
       out. The drain sends fragment 0. A link reset reloads the credit and
       resets the receiver. The drain continues with fragment 1, which the
       receiver gets without fragment 0 of that slice, and no credit is
       taken for it.
     - PM-2. +test=reset_link, M1-2
   * - PF-1
     - Slice s opens on output 0 and times out. A head of s from input 1 is
       selected, and one cycle later the release of s (R1) is transferred.
       In that cycle a head of slice s + 256, which has the same index,
       decides NEW because R1 hides the entry, and opens on output 1. That
       slot times out too, and its release is transferred in the cycle in
       which the head of s decides. The entry is hidden again, so the head
       finds a used entry of another tag and opens s a second time. R1 then
       reaches its decide stage, finds the tag of s and clears the new
       entry. The next head of that index disagrees with the sequential
       table.
     - PM-3. Assigner unit testbench, M2-1
   * - PF-2
     - Both inputs send slice s, which opens on output 0 and fills its mask,
       so the entry is no longer valid, while a fragment of s is still
       arriving. Slice s + 256 then opens on output 1 and fills its mask
       too, completes and is freed. Input 0 sends s again. While that head
       is read, the first slot of s times out, and its release is issued
       one cycle after the head. The head finds a used entry of another tag
       and opens s a second time, on output 1, and the release then clears
       the new entry.
     - the sender rule of the pipeline model. No bench run

Each rule was then removed in turn from the corrected model, and the run
gave the counterexample named below. These traces are the scenarios for the
bench.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - Rule removed
     - Failure
     - States
     - Scenario, bench run
   * - PM-1
     - write to a slot that is not open
     - 1,990
     - M1-1, +test=errors
   * - PM-2
     - fragments leave out of input order
     - 1,182
     - M1-2, +test=reset_link
   * - PM-8 (no used bit)
     - released slice opened again
     - 764
     - M1-3, +test=errors
   * - PM-6, release not awaited
     - valid entry owns its slot
     - 505
     - M1-4, +test=errors
   * - PM-7, no DISCARD at timeout
     - write to a slot that is not open
     - 1,535
     - M1-5, +test=errors
   * - PM-7, join into a timed-out slot accepted
     - write to a slot that is not open
     - 6,200
     - M1-6, +test=errors
   * - PM-6, granted word not awaited
     - write to a slot that is not open
     - 10,560
     - M1-1 (the same timing), +test=errors
   * - PM-4, no entry forward from commit
     - read of an undefined entry field
     - 348
     - none
   * - PM-4, no flag forward from commit
     - decision on stale valid or used flags
     - 340
     - none
   * - PM-4, no entry forward from retire
     - read of an undefined entry field
     - 520
     - none
   * - PM-4, no flag forward from retire
     - decision on stale valid or used flags
     - 608
     - none
   * - PM-4, reads issued while a head is in decide
     - table read and write in one cycle
     - 287
     - none
   * - PM-5, holdoff of one cycle
     - slot handed out twice
     - 936
     - none
   * - PM-6 in the pipeline, release not awaited
     - valid entry owns its slot
     - 1,326
     - none
   * - head_busy not checked at issue
     - one head of an input in flight
     - 70
     - none
   * - release_busy not checked at issue
     - one release of an output in flight
     - 1,355
     - none
   * - a head in decide kept at a link reset
     - decided head is not at its FIFO front
     - 122
     - none

The first seven were run on the one-output configuration with two faults,
and the last ten on the pipeline model as run by make, each with the one
measure taken out of the model. The message-model scenarios are listed in
full, step by step, with their expected outcome in
``build/model/scenarios.txt``. The pipeline traces need a cycle alignment
that no pin-level run controls, so none of them is a bench run. The
pipeline model reaches every kind of decision (open, join, another slice on
the entry, released slice, no slot, holdoff, link reset), both forwards,
both outcomes of a release and a refused join, each counted by a cover
statement that fails the run when it is never hit.

.. list-table:: Runs of make model
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time (s)
   * - slice_protocol
     - 2 outputs, 2 slots each, no faults
     - 694,163
     - 3,315,263
     - 23
   * - slice_protocol_faults_one_output
     - 1 output, 2 slots, up to 2 faults
     - 3,903,204
     - 17,484,497
     - 117
   * - slice_protocol_faults_one_slot
     - 2 outputs, 1 slot each, 1 fault
     - 1,356,402
     - 6,661,590
     - 39
   * - assigner_pipeline
     - 2 inputs, 1 output, 1 slot
     - 784,563
     - 1,926,145
     - 19

Every run reported no error, no deadlock and the liveness property met, and
the pipeline model hit every cover statement. The times are rumur's own,
including the liveness pass, with four threads. ``make model`` took
3 min 48 s in all, compilation included.


Limits
======

The full sizes did not fit in five minutes, so the runs above are cut down.
None of the runs below finished, so none of them is a result.

.. list-table::
   :header-rows: 1

   * - Configuration
     - States explored when stopped at 280 to 300 s
   * - message model, 2 outputs with 2 slots, 1 fault
     - 27.96 million
   * - message model, 2 outputs with 2 slots, faults unbounded (an earlier version without renumbering)
     - 41.8 million
   * - pipeline model, 2 outputs with 1 slot
     - 46.87 million
   * - pipeline model, 1 output with 2 slots
     - 50.04 million

The models leave out the following.

* Two outputs with two slots each are checked only without faults. Faults
  are checked with one output of two slots, or with two outputs of one slot.
  Drain order between two timed-out or complete slots of one output
  therefore has no fault run with a second output beside it.
* A run contains at most two faults.
* The pipeline model has one slot. PF-1 and PF-2 need two, and neither run
  with two slots finished under the sender rule. Without the rule, two
  outputs of one slot gave PF-2 after 29,117,068 states (139 s) and one
  output of two slots after 14,326,182 states (59 s).
* The release tag check (a release whose entry has been taken by another
  slice) is never exercised in the message model, because a slice may not
  start while a slot still holds an earlier slice of its index. Removing the
  check left the one-output fault run without error.
* The pipeline model has two inputs, so the head arbiter and the release
  pick are checked only in their two-way form, and at most one other head
  can follow an opening through decide.
* The sender rule of the pipeline model excludes a head of a slice from an
  input that has already sent it while a slot holds it, so the duplicate
  decision is not reached there. PF-2 shows what it hides. A chip sender
  can repeat a number only after the sequence check resynchronizes it,
  which the check allows at the cost of one fragment, or after rst_link_n.
  PF-2 needs the repeat, the reuse of the entry by another slice[15:8] and
  the first slot's timeout within the few cycles between a timeout and its
  release, which no pin-level run controls.
* In the pipeline model, the link reset is held for at least four clk_core
  cycles, fewer than the 13 the specification gives, and no fragment is
  closed as cut by it, so slots can still time out after it.
* In the pipeline model, the scheduler is reduced to idle or busy per input,
  the ingress FIFO to the word at its front, and the output units to the
  descriptor state, slot_free, the release handshake and an arbitrary drain
  and hold. The age counter, the 948 ns hold and the credit counter are not
  modelled, and the assigner is reset only at the start, so rst_core_n,
  BIST, the macro's BIST port and the clock gates' test enable are left
  out.
* Credits are abstract: a slice takes one credit at drain start and the
  receiver returns it. The credit synchronizer, its 6-cycle delay, the
  egress FIFO, eg_room and the serializer are not modelled.
* Fragments carry one data word. Lengths, CRC, error flags other than the
  cut, the 16-word limit, bank conflicts and every counter are not
  modelled. The output choice is free among outputs with a free slot, so
  ASSIGN_MODE and available credit are not modelled.
* rst_core_n, BIST and rst_spi_n are not modelled.
* Senders keep their numbering through a link reset. After a reset that
  restarts the numbering, a head can meet a used bit left from before and
  be dropped as late. The model does not cover this, and no rule of the
  specification covers it either.
* An entry of a slice that no head can reach any more is set back to
  unused, standing in for the chip's 8-bit tag, which does not repeat for
  65536 slices. A slot held by a credit stall for more than four slice
  numbers is not covered.
* Slice numbers are kept relative to sender 0 (each step renumbers every
  slice and rotates the table), which changes no outcome and removes states
  that differ only by an offset.
