# Release 1.2 ECO settings

# spare cell kinds, by the instance name suffix of the spare groups
set eco_kinds {
  sdfrtp sky130_fd_sc_hd__sdfrtp_1
  mux2 sky130_fd_sc_hd__mux2_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2 sky130_fd_sc_hd__nor2_2
  buf sky130_fd_sc_hd__buf_2
  inv sky130_fd_sc_hd__inv_2
}

# logic difference, mapped by hand
# Each function is {name kind anchor pins output}. A pin's source is q:REGISTER (its Q net),
# net:NAME, fn:FUNCTION (that function's output), hi or lo (the tie nets of the chosen
# cell's own group), or own (the cell's own output). The output is a new net eco_NAME, or
# pin:INSTANCE/PIN, which leaves its old net for this one. A function takes the nearest
# free cell of its kind to the anchor, or to the middle of its sources if the anchor is
# empty, so the order below fixes the names chosen. An anchor is an instance, fn:FUNCTION
# or at:X:Y in microns, the last for the flops and joins that split the long runs.
set eco_functions {
  {lane4_planes nor2 {} {A q:g_lane[4].u_lane.plane_full[0]$_DFFE_PN0P_ B q:g_lane[4].u_lane.plane_full[1]$_DFFE_PN0P_} new}
  {lane4_segments nor2 {} {A q:g_lane[4].u_lane.segment_full[0]$_DFFE_PN0P_ B q:g_lane[4].u_lane.segment_full[1]$_DFFE_PN0P_} new}
  {lane4_moving nor2 {} {A q:g_lane[4].u_lane.gate_enable$_DFF_PN1_ B q:u_input.g_stage[4].valid$_DFFE_PN0P_} new}
  {lane4_loaded nand2 {} {A fn:lane4_planes B fn:lane4_segments} new}
  {lane4_idle mux2 {} {S fn:lane4_loaded A0 fn:lane4_moving A1 lo} new}
  {lane4_flop sdfrtp {} {D fn:lane4_idle} new}
  {lane3_planes nor2 {} {A q:g_lane[3].u_lane.plane_full[0]$_DFFE_PN0P_ B q:g_lane[3].u_lane.plane_full[1]$_DFFE_PN0P_} new}
  {lane3_segments nor2 {} {A q:g_lane[3].u_lane.segment_full[0]$_DFFE_PN0P_ B q:g_lane[3].u_lane.segment_full[1]$_DFFE_PN0P_} new}
  {lane3_moving nor2 {} {A q:g_lane[3].u_lane.gate_enable$_DFF_PN1_ B q:u_input.g_stage[3].valid$_DFFE_PN0P_} new}
  {lane3_loaded nand2 {} {A fn:lane3_planes B fn:lane3_segments} new}
  {lane3_idle mux2 {} {S fn:lane3_loaded A0 fn:lane3_moving A1 lo} new}
  {lane3_flop sdfrtp {} {D fn:lane3_idle} new}
  {lane2_planes nor2 {} {A q:g_lane[2].u_lane.plane_full[0]$_DFFE_PN0P_ B q:g_lane[2].u_lane.plane_full[1]$_DFFE_PN0P_} new}
  {lane2_segments nor2 {} {A q:g_lane[2].u_lane.segment_full[0]$_DFFE_PN0P_ B q:g_lane[2].u_lane.segment_full[1]$_DFFE_PN0P_} new}
  {lane2_moving nor2 {} {A q:g_lane[2].u_lane.gate_enable$_DFF_PN1_ B q:u_input.g_stage[2].valid$_DFFE_PN0P_} new}
  {lane2_loaded nand2 {} {A fn:lane2_planes B fn:lane2_segments} new}
  {lane2_idle mux2 {} {S fn:lane2_loaded A0 fn:lane2_moving A1 lo} new}
  {lane2_flop sdfrtp {} {D fn:lane2_idle} new}
  {lane1_planes nor2 {} {A q:g_lane[1].u_lane.plane_full[0]$_DFFE_PN0P_ B q:g_lane[1].u_lane.plane_full[1]$_DFFE_PN0P_} new}
  {lane1_segments nor2 {} {A q:g_lane[1].u_lane.segment_full[0]$_DFFE_PN0P_ B q:g_lane[1].u_lane.segment_full[1]$_DFFE_PN0P_} new}
  {lane1_moving nor2 {} {A q:g_lane[1].u_lane.gate_enable$_DFF_PN1_ B q:u_input.g_stage[1].valid$_DFFE_PN0P_} new}
  {lane1_loaded nand2 {} {A fn:lane1_planes B fn:lane1_segments} new}
  {lane1_idle mux2 {} {S fn:lane1_loaded A0 fn:lane1_moving A1 lo} new}
  {lane1_flop sdfrtp {} {D fn:lane1_idle} new}
  {lane0_planes nor2 {} {A q:g_lane[0].u_lane.plane_full[0]$_DFFE_PN0P_ B q:g_lane[0].u_lane.plane_full[1]$_DFFE_PN0P_} new}
  {lane0_segments nor2 {} {A q:g_lane[0].u_lane.segment_full[0]$_DFFE_PN0P_ B q:g_lane[0].u_lane.segment_full[1]$_DFFE_PN0P_} new}
  {lane0_moving nor2 {} {A q:g_lane[0].u_lane.gate_enable$_DFF_PN1_ B q:u_input.g_stage[0].valid$_DFFE_PN0P_} new}
  {lane0_loaded nand2 {} {A fn:lane0_planes B fn:lane0_segments} new}
  {lane0_idle mux2 {} {S fn:lane0_loaded A0 fn:lane0_moving A1 lo} new}
  {lane0_flop sdfrtp {} {D fn:lane0_idle} new}

  {queue_read_fetch1 nor2 {} {A q:u_queue.ram_read_enable$_DFF_PN0_ B q:u_queue.fetch_step[1]$_DFF_PN0_} new}
  {queue_fetch2_head nor2 {} {A q:u_queue.fetch_step[2]$_DFF_PN0_ B q:u_queue.head_valid$_DFFE_PN0P_} new}
  {queue_write_current nor2 {} {A q:u_queue.ram_write_enable$_DFF_PN0_ B q:u_dispatch.current_valid$_DFFE_PN0P_} new}
  {queue_fetch_busy nand2 {} {A fn:queue_read_fetch1 B fn:queue_fetch2_head} new}
  {queue_input_idle nor2 {} {A fn:queue_fetch_busy B q:u_input.head_valid$_DFFE_PN0P_} new}
  {input_queue_idle mux2 {} {S fn:queue_input_idle A0 lo A1 fn:queue_write_current} new}
  {input_queue_flop sdfrtp {} {D fn:input_queue_idle} new}
  {input_queue_steady_flop sdfrtp fn:input_queue_flop {D fn:input_queue_flop} new}

  {words_01 nor2 {} {A q:u_completion.hold_valid[0]$_DFF_PN0_ B q:u_completion.hold_valid[1]$_DFF_PN0_} new}
  {words_23 nor2 {} {A q:u_completion.hold_valid[3]$_DFF_PN0_ B q:u_completion.hold_valid[2]$_DFF_PN0_} new}
  {words_0123_busy nand2 {} {A fn:words_01 B fn:words_23} new}
  {words_idle nor2 {} {A fn:words_0123_busy B q:u_completion.hold_valid[4]$_DFF_PN0_} new}
  {claimed_12 mux2 {} {S q:u_output.claimed[2]$_DFFE_PN0P_ A0 q:u_output.claimed[1]$_DFFE_PN0P_ A1 hi} new}
  {output_idle nor2 {} {A fn:claimed_12 B q:u_output.claimed[0]$_DFFE_PN0P_} new}
  {pages_output_busy nand2 {} {A fn:output_idle B q:u_completion.free_count[5]$_DFFE_PN1P_} new}
  {completion_idle mux2 {} {S fn:pages_output_busy A0 fn:words_idle A1 lo} new}
  {completion_flop sdfrtp {} {D fn:completion_idle} new}

  {lanes_43_busy nand2 fn:lane3_flop {A fn:lane4_flop B fn:lane3_flop} new}
  {east_idle mux2 at:2300:900 {S fn:lanes_43_busy A0 fn:lane2_flop A1 lo} new}
  {east_flop sdfrtp at:1900:850 {D fn:east_idle} new}
  {lanes_10_busy nand2 at:1000:800 {A fn:lane1_flop B fn:lane0_flop} new}
  {queue_steady_busy nand2 {} {A fn:input_queue_flop B fn:input_queue_steady_flop} new}
  {lanes_queue_idle nor2 at:1000:650 {A fn:lanes_10_busy B fn:queue_steady_busy} new}
  {west_idle mux2 at:1000:650 {S fn:completion_flop A0 lo A1 fn:lanes_queue_idle} new}
  {west_flop sdfrtp fn:west_idle {D fn:west_idle} new}

  {hold_flop sdfrtp at:330:650 {} new}
  {idle mux2 fn:hold_flop {S fn:east_flop A0 lo A1 fn:west_flop} new}
  {hold_mux mux2 fn:hold_flop {S net:net2948 A0 fn:hold_flop A1 fn:idle} pin:hold_flop/D}
  {capture_flop sdfrtp {u_status_crossing.destination_data[37]$_DFFE_PP_} {} new}
  {capture_mux mux2 fn:capture_flop {S net:net175868 A0 fn:capture_flop A1 fn:hold_flop} pin:capture_flop/D}
  {status_bit mux2 _078120_ {S net:_018372_ A0 net:_027364_ A1 fn:capture_flop} {pin:u_apb.prdata[6]$_DFFE_PN0P_/D}}
  {id_bit9 mux2 {} {S net:net178843 A0 hi A1 net:_027368_} {pin:u_apb.prdata[9]$_DFFE_PN0P_/D}}
  {id_bit8 tie {_087082_} {} {pin:_087082_/B}}
}

# The capture flop takes the nearest APB clock tree leaf among those of the registers
# that this pattern names (the database escapes their brackets).
set eco_capture_clock_of {^u_status_crossing\.destination_data\\?\[\d+\\?\]\$_DFFE_PP_$}

# layers for the changed nets
# A net that only gained a pin is routed anew below met4 too, which drops its met4
# wires (five nets); that changes via3 and met4 by removal only.
set eco_routing_layers met2-met3

# longest run of new wire that one spare cell drives
# A buf_2 stays within the 0.5 ns slew limit over about 300 um of routed wire at the slow
# corner, and the router's wire ran up to 2.5 times the straight distance in trial runs.
set eco_hop 150

# kinds whose runs start with a buffer beside them
set eco_weak_kinds {sdfrtp nor2}

# A weak kind's output, and a weak existing net, go through a buffer beside the driver
# when the load is farther than this (um).
set eco_tap 60

# Existing nets that had too little slew to spare for a direct tap in trial runs
set eco_buffered_sources {
  q:g_lane[1].u_lane.gate_enable$_DFF_PN1_
  q:g_lane[1].u_lane.plane_full[1]$_DFFE_PN0P_
  q:u_input.g_stage[3].valid$_DFFE_PN0P_
}
