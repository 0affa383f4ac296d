# Sourced by the flow's synthesis (SYNTH_CANONICALIZE_TCL) right after the
# RTL is read. Every register keeps a flip-flop of its own: synthesis then
# merges no two registers that hold equal values (lane counters, duplicated
# valid stages, sign bits of saturated sums), so each register of the RTL
# has its partner by name in the netlist and the comparison with the RTL
# needs no list of merged registers. The flip-flops are still mapped,
# enable-folded and removed where their value is constant.
setattr -set keep 1 t:$*dff*
