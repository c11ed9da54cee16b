# Routing settings

# Global routing capacity held back per layer, as for the placed estimate. Clock nets
# are routed with the rest here.
set global_route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# antenna repair
# A margin of 30% below the ratios leaves room for what detailed routing changes.
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30

# repair on global routes
# Slew and load keep a fifth of their limits in hand for the longer routed wires. Setup
# aims past zero as in the tree stage. Hold is left to the tree and ECO stages unless
# route_hold_repair is 1.
set slew_margin 20
set cap_margin 20
set setup_margin 0.2
set hold_margin 0.1
set route_hold_repair 0

# power recovery
# Share of the paths with slack whose cells may be sized down, and the setup slack that
# sizing keeps on global routes (0 turns it off).
set power_recovery_percent 0
set power_recovery_margin 0.2
if {[info exists ::env(FLOW_POWER_RECOVERY)]} {
  set power_recovery_percent $::env(FLOW_POWER_RECOVERY)
}

# The ECO stage repairs hold below this slack at the fast corner. The sign-off's own
# extraction read hold 0.015 ns lower than the flow's in run 011.
set eco_hold_floor 0.05

# gcell edges into the held-back share that the routing gate accepts
# The router stopped with 3 to 8 such edges at every seed of run 007. They recur at
# the queue's north-west corner, at the plane memories' west corners and under their
# port 0 pins (run 010). The gate's aim is none.
set overflow_limit 0

# ECO swaps
# Every npc.2 violation of run 009 (20) was an and2_0 beside a decap or an o21ai cell.
# The ECO stage bars the first of each pair and swaps it for the second.
set npc_swaps {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

# the level's own figures
source flow/settings/level.tcl
level_settings route
