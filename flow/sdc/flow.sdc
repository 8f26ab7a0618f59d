
# ---- flow only: appended to func.sdc for placement, clock tree and routing ----
# The egress outputs are timed against clocks forwarded from the clk_link tree.
# With the slow and fast corners loaded in one session, as the flow's repair
# runs, a generated clock's latency mixes the corners, and these ports showed
# misses of several nanoseconds that no single corner has; the repair then
# spent its passes on them and stopped. Sign-off times them one corner at a
# time from func.sdc alone, and the egress delay line (DR-10) sets their
# window, so the flow leaves them out of its repair.
set_false_path -to [get_ports {eg0_data[*] eg0_frame eg1_data[*] eg1_frame eg2_data[*] eg2_frame eg3_data[*] eg3_frame}]
