#!/bin/bash
# usage: bridge_proofs.sh [resets | ratio]
# Without an argument, the proofs of the register bridge's mutants with both resets at start-up
# only, and the checks that must fail. With "resets", the same proofs with resets in operation.
# With "ratio", the proofs with resets in operation at the specified clock ratio, which hold
# for release 1.1's bridge (BRIDGE names its patched copy).
cd "$(dirname "$0")/../.."
prove=tests/proofs/prove.sh
bridge=${BRIDGE:-rtl/top/reg_bridge.sv}
gate_enable='\.enable(answer_load || !reg_rst_n)'
gate_inverted='.enable(!(answer_load || !reg_rst_n))'
answer_load='assign answer_load = (port_state == PORT_REQUEST) \&\& acknowledge_seen;'
state_stuck="assign answer_load = 1'b1 \\&\\& acknowledge_seen;"
answer_stuck="assign answer_load = 1'b0;"
status=0

if [ "${1:-}" = resets ]; then
  $prove 14_resets proved $bridge reg_bridge "$gate_enable" "$gate_inverted" RESETS_IN_OPERATION || status=1
  $prove 90_resets proved $bridge reg_bridge "$answer_load" "$state_stuck" RESETS_IN_OPERATION || status=1
  $prove 14_resets_ratio proved $bridge reg_bridge "$gate_enable" "$gate_inverted" RESETS_IN_OPERATION CLOCK_RATIO || status=1
  $prove 90_resets_ratio proved $bridge reg_bridge "$answer_load" "$state_stuck" RESETS_IN_OPERATION CLOCK_RATIO || status=1
  exit $status
fi

if [ "${1:-}" = ratio ]; then
  $prove 14_resets_ratio proved $bridge reg_bridge "$gate_enable" "$gate_inverted" RESETS_IN_OPERATION CLOCK_RATIO || status=1
  $prove 90_resets_ratio proved $bridge reg_bridge "$answer_load" "$state_stuck" RESETS_IN_OPERATION CLOCK_RATIO || status=1
  $prove 14_ratio_unrestricted fails $bridge reg_bridge "$gate_enable" "$gate_inverted" RESETS_IN_OPERATION CLOCK_RATIO COMPARE_ALWAYS || status=1
  exit $status
fi

# top mutants 14 and 90
$prove 14 proved $bridge reg_bridge "$gate_enable" "$gate_inverted" || status=1
$prove 90 proved $bridge reg_bridge "$answer_load" "$state_stuck" || status=1

# checks that must find a counterexample
# Mutant 14 without the Interface's restriction, and a mutation that loses every answer.
$prove 14_unrestricted fails $bridge reg_bridge "$gate_enable" "$gate_inverted" COMPARE_ALWAYS || status=1
$prove answer_stuck fails $bridge reg_bridge "$answer_load" "$answer_stuck" || status=1

exit $status
