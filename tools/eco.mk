# the layout tool's netlist update, sourced by the functional ECO
ECO_HOOKS = tools/eco_hooks.tcl
