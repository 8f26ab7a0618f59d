#!/usr/bin/env bash
# usage: ir_workload.sh DATABASE SDC NETLIST WORK_DIR [SPEF]
# IR_VCD names an existing activity file to read in place of a new simulation
set -u
limit_pct=2.0
supply_v=1.20
window_from_ns=${IR_WINDOW_FROM_NS:-40000}
window_to_ns=${IR_WINDOW_TO_NS:-43000}
project=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL  ir-workload: $*"
  exit 1
}

[ $# -ge 4 ] || fail "usage: ir_workload.sh DATABASE SDC NETLIST WORK_DIR [SPEF]"
[ -f "$1" ] || fail "no database $1"
[ -f "$2" ] || fail "no sdc $2"
[ $# -lt 5 ] || [ -f "$5" ] || fail "no spef $5"
command -v openroad >/dev/null || fail "no openroad"
mkdir -p "$4" || fail "cannot make $4"
work=$(cd "$4" && pwd)
log=$work/ir_workload.log

# workload run on the netlist in verilator, as sign-off's gate simulation, with
# the kit's cell models and a vcd of one window
simulate() {
  local netlist=$1 vcd=$2
  local sim=$work/sim
  local kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
  local sram=$kit/sg13g2_sram/verilog
  [ -f "$netlist" ] || fail "no netlist $netlist"
  command -v verilator >/dev/null || fail "no verilator"
  rm -rf "$sim" "$vcd"
  mkdir -p "$sim"

  # verilator ignores specify blocks, so the delayed inputs that the timing
  # checks drive are taken from the pins. flip-flop and latch outputs get
  # 0.1 ns so that registers behind a clock gate, clocked a delta later,
  # still sample the old data
  sed -e '/^\s*specify/,/^\s*endspecify/d' \
      -e 's/delayed_\([A-Za-z_]*\)/\1/g' \
      -e '/^\s*buf\s*(\s*Q\s*,/s/buf/buf #(0.1)/' \
      "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$sim/cells.v" || fail "cannot copy the cell models"

  # the kit's pads are inout, which verilator does not allow on an input port
  sed -e '/^module sg13g2_IOPadIn /,/^endmodule/s/inout pad;/input pad;/' \
      -e '/^module sg13g2_IOPadOut/,/^endmodule/s/inout pad;/output pad;/' \
      "$kit/sg13g2_io/verilog/sg13g2_io.v" >"$sim/pads.v" || fail "cannot copy the pad models"

  # the trace opens at the window's start and closes at its end
  cat >"$sim/window.cpp" <<'EOF'
#include <cstdlib>
#include <memory>
#include <string>
#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string found = context->commandArgsPlusMatch(name.c_str());
  return found.empty() ? found : found.substr(name.size() + 1);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vbench>(context.get());
  const double from_ns = atof(plusarg(context.get(), "window_from_ns=").c_str());
  const double to_ns = atof(plusarg(context.get(), "window_to_ns=").c_str());
  const std::string path = plusarg(context.get(), "window_vcd=");
  VerilatedVcdC trace;
  top->trace(&trace, 99);
  bool open = false, closed = false;
  while (!context->gotFinish()) {
    top->eval();
    const double now_ns = context->time() * 1e-3;
    if (!open && !closed && now_ns >= from_ns) {
      trace.open(path.c_str());
      open = true;
      VL_PRINTF("window open at %.3f ns\n", now_ns);
    }
    if (open) {
      trace.dump(context->time());
      if (now_ns >= to_ns) {
        trace.close();
        open = false;
        closed = true;
        VL_PRINTF("window closed at %.3f ns\n", now_ns);
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  if (open) trace.close();
  top->final();
  return 0;
}
EOF

  (cd "$project" && timeout 3600 verilator --cc --exe --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL --trace --trace-underscore --trace-depth 4 \
      --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
      --Mdir "$sim/obj" --prefix Vbench --top-module daphnite_tb -o bench \
      -Irtl -Itb rtl/daphnite_pkg.sv tb/daphnite_model.sv tb/daphnite_tb.sv \
      "$netlist" "$sim/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$sim/pads.v" \
      "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sim/window.cpp") >"$sim/build.log" 2>&1 \
    || fail "verilator stopped, see $sim/build.log"
  timeout 3600 make -s -C "$sim/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >"$sim/compile.log" 2>&1 \
    || fail "bench did not compile, see $sim/compile.log"

  (cd "$project" && timeout 3600 "$sim/obj/bench" +test=workload +period_ns=7.407 \
      +verilator+rand+reset+2 +verilator+seed+1 \
      +window_from_ns=$window_from_ns +window_to_ns=$window_to_ns +window_vcd="$vcd") >"$sim/run.log" 2>&1
  [ $? -eq 0 ] || fail "workload run stopped, see $sim/run.log"
  grep -q "^BENCH PASS" "$sim/run.log" || fail "workload run did not pass on the netlist, see $sim/run.log"
  grep -q "^window closed" "$sim/run.log" || fail "the run ended inside the window, see $sim/run.log"
}

if [ -n "${IR_VCD:-}" ]; then
  vcd=$IR_VCD
else
  vcd=$work/workload.vcd
  simulate "$3" "$vcd"
fi
[ -f "$vcd" ] || fail "no activity file $vcd"
[ -s "$vcd" ] || fail "activity file $vcd is empty"

export IR_ODB=$1 IR_SDC=$2 IR_WORK=$work IR_SPEF=${5:-} IR_VCD=$vcd
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
timeout 3600 openroad -exit -no_splash -threads 4 "$(dirname "$0")/ir_workload.tcl" >"$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "timed out after an hour, see $log"
[ $status -eq 0 ] || fail "openroad stopped ($status): $(grep -m1 -E "^(Error|Signal)" "$log"), see $log"
grep -q "^ir-workload: results" "$log" || fail "no result line in $log"

# psm prints one report for each net after the marker, VDD first; the solve
# before it only tests how psm takes the instance power
analysis=$(sed -n '/^ir-workload: analysis$/,$p' "$log")
nets=$(echo "$analysis" | awk '/^Net *:/ { printf "%s ", $NF }')
[ "$nets" = "VDD VSS " ] || fail "expected reports for VDD and VSS in $log, found: $nets"
connected=$(echo "$analysis" | grep -c "PSM-0040.*are connected")
[ "$connected" -eq 2 ] || fail "psm did not find every shape connected on both nets, see $log"
drops=$(echo "$analysis" | awk '/^Worstcase IR drop/ { print $(NF-1) }')
[ "$(echo "$drops" | grep -c .)" -eq 2 ] || fail "expected two IR drop lines in $log, found: $drops"
nodes=$(echo "$analysis" | awk '/^ir-workload: (VDD|VSS) worst drop/ { print $5 }')
[ "$(echo "$nodes" | grep -c .)" -eq 2 ] || fail "expected two node voltage figures in $log, found: $nodes"
power=$(grep "^ir-workload: " "$log" | grep " mW " | sed 's/^ir-workload: //')
[ -n "$power" ] || fail "no power line in $log"

# the drop read back from the node voltages must agree with psm's report
paste <(echo "$drops") <(echo "$nodes") | awk '{
  if ($1 !~ /^[0-9.eE+-]+$/ || $2 !~ /^[0-9.eE+-]+$/ || $1 - $2 > 0.01 * $2 + 1e-6 || $2 - $1 > 0.01 * $2 + 1e-6)
    exit 1
}' || fail "report and node voltages disagree or cannot be read: $(echo $drops) against $(echo $nodes), see $log"

vdd_v=$(echo "$nodes" | sed -n 1p)
vss_v=$(echo "$nodes" | sed -n 2p)
awk -v vdd="$vdd_v" -v vss="$vss_v" -v supply="$supply_v" -v limit="$limit_pct" -v power="$power" 'BEGIN {
  vdd_pct = 100 * vdd / supply
  vss_pct = 100 * vss / supply
  figures = sprintf("VDD %.2f mV (%.2f%%), VSS %.2f mV (%.2f%%), limit %.1f%% each, %s",
                    1e3 * vdd, vdd_pct, 1e3 * vss, vss_pct, limit, power)
  if (vdd_pct > limit || vss_pct > limit) {
    print "FAIL  ir-workload: " figures
    exit 1
  }
  print "PASS  ir-workload: " figures
}'
