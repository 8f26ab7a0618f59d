#!/usr/bin/env bash
# usage: ir_vcd_unmatched.sh VCD
# a well-formed vcd of 3 us whose names match no pin of daphnite
set -eu
cat >"$1" <<'VCD'
$timescale 1ps $end
$scope module TOP $end
$scope module daphnite_tb $end
$scope module dut $end
$var wire 1 ! no_such_net $end
$scope module no_such_cell $end
$var wire 1 " A $end
$upscope $end
$upscope $end
$upscope $end
$upscope $end
$enddefinitions $end
#40000000
0!
0"
#41000000
1!
1"
#43000000
0!
0"
VCD
echo "$1: vcd with no pin of daphnite"
