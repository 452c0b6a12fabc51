# laypnr's own netlist update pairs registers by name, proves equal nets with its solver and keeps
# every cell that still serves. ECO-0020 to ECO-0023 in the log count what it changed, and it takes
# the whole edit back (ECO-0003) if a register would get another signal than the netlist's.
proc take_netlist {path} {
    update_netlist $path
}
