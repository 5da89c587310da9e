# synthesis
set top wcc
set rtl_files {
  rtl/wcc_engine_pkg.sv
  rtl/wcc.sv
  rtl/wcc_ahb_bridge.sv
  rtl/wcc_regs.sv
  rtl/wcc_coeff.sv
  rtl/wcc_stream_slice.sv
  rtl/wcc_dispatch.sv
  rtl/wcc_collect.sv
  rtl/wcc_station.sv
  rtl/wcc_blend.sv
  rtl/wcc_blend_lane.sv
  rtl/wcc_engine.sv
  rtl/wcc_pass_seq.sv
  rtl/wcc_xfer_seq.sv
  rtl/wcc_datapath.sv
  rtl/wcc_fft.sv
  rtl/wcc_fft_stage.sv
  rtl/wcc_fft_rotate.sv
  rtl/wcc_phase.sv
  rtl/wcc_interp.sv
  rtl/wcc_spectrum_mul.sv
  rtl/wcc_sram_256x32.sv
  rtl/wcc_sram_512x64.sv
  rtl/wcc_clock_gate.sv
  rtl/wcc_sync.sv
  rtl/wcc_reset_sync.sv
}
set blackboxes {wcc_engine}
set blackbox_parameters {FFT_WIDTH}
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist}
set hard_blocks {wcc_engine}
set abc_delay_ps 6500
set keep_modules {}

# scan
set scan_chains 6
set scan_domains {clk 24 6 hclk 30 1}
set scan_max_length 1000

# floorplan
set die_width 6444.0
set die_height 1620.0
set core_margin 10.0
set macro_halo 20.0
set sram_side_halo 10.0
set sram_east_gap 4.8
set sram_pin_channel 60.0
set engine_width 1165.44
set engine_channel 40.0
set east_strip 40.0
set signal_layers {Metal1 TopMetal2}
set pin_layers {Metal3 Metal5}

# power grid
set grid_layers {TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2
set topmetal1_width 4.0
set topmetal1_spacing 4.0
set topmetal1_per_engine 16
set topmetal2_width 5.0
set topmetal2_pitch 75.6
set topmetal2_offset 20.0
set metal5_width 2.2
set sram_metal5_pitch 20.0
set sram_metal5_offset 8.0

# placement
# timing-driven placement does not converge from the seeded start
set place_modes {-routability_driven}
set legalize_displacement {600 200}
set place_density 0.60
set place_edits flow/wcc/port_buffers.tcl
set port_buffer_cell sg13g2_buf_4

# clock tree
# leaves of at most eight sinks, as the kit's fanout limit binds the tree too
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set root_gates {u_gate_engine0 u_gate_engine1 u_gate_engine2 u_gate_engine3 u_gate_coeff u_gate_collect u_gate_blend}
set branch_buffer sg13g2_buf_16
set branch_spacing 500.0
set delay_buffer sg13g2_buf_4
# the kit's fanout limit, which binds the clock nets too, and the buffer that splits a wider net
set clock_fanout_limit 8
set clock_split_buffer sg13g2_buf_8
set sram_tap_buffer sg13g2_buf_8
set sram_tap_buffers 2
# flat timing, with the kit's Liberty, found hold misses of 12 and 6 ps at the top's port and scan
# registers where sign-off's own run had +16 ps (own-checks-2): the top keeps a wider margin
set hold_margin 0.1

# routing
# the engine branches cross the engines on TopMetal2, the one layer the engines leave free
set clock_layers {Metal2 TopMetal2}
# TopMetal1 holds no pins and carries the routes across the srams, so it keeps all of its tracks, and
# Metal4 most of them: the first global route overflowed by 8 on those two vertical layers over the
# north blend srams, where a gcell holds one track (top global route at the realistic wire estimate)
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.10 Metal5 0.15 TopMetal1 0.0 TopMetal2 0.15}
set antenna_margin 30
# Sign-off's extraction of the routed top (trial top-signoff-4, typical corner) read 1.73 times the
# flow's estimate on nets that run mostly on Metal5, 1.31 times on TopMetal1, and 1.29 to 1.37 times
# on nets over 300 um, which cross the srams on those layers beside the srams' own Metal5 straps; the
# slew and capacitance misses that sign-off found were on such nets. Capacitance per micron fitted
# to that extraction by flow/fit_layer_cap.py (Metal5 1.768e-4, TopMetal1 1.465e-4 pF/um, 38,964
# nets); resistance as before (Metal5 the platform's correlated value, TopMetal1 the technology
# LEF's 0.021 ohm a square at its 1.64 um width)
set layer_rc {Metal5 6.84051E-04 1.768E-04 TopMetal1 1.2805E-05 1.465E-04}
# a diode beside each engine input and each gate that an engine drives, as the engine's abstract
# carries no antenna values
set block_diode_cell sg13g2_antennanp
# the second repair round sees the antennas' diodes; extraction reads more than the routed estimate.
# The hand-off keeps every net under 80% of the slow Liberty's 2.51 ns table end and every driver
# under 80% of its capacitance limit, and the repair holds 5% more, since the extracted wires read
# more than the estimate (release 1.0 ended with a nand2_1 at 267 fF and 2.48 ns)
set route_slew_margin 25
set route_cap_margin 25
# setup is repaired to a 0.1 ns margin, which the hand-off keeps at the slow corner
set route_setup_margin 0.1
# the antenna diodes loaded the srams' long write-data nets after the last repair (-7.312 ns on one
# in top-grt-7): one more repair round follows them, and antennas again on its new routes
# Each repair round ends in a full route, which can take a net the repair left short on a long way
# round the inner srams: an edge sram's read capture was -0.315 ns after the third round and -0.729
# after its full route, driven through sg13g2_buf_1 wire buffers into 250 fF. A sizing step follows
# the last full route, with only the resized cells' nets routed again.
# A sizing step after the last antenna repair, with only the resized cells' nets routed again
# incrementally, is left out: on trial top-grt-17 its incremental route dropped the Metal3 to Metal5
# guides that joined one pin of two write data nets to the rest of their nets (net12932 kept 23 of
# its 30 guides, its pin at SRAM 0's multiplexer a lone Metal1 box), the route stage's first
# detailed route joined them, and the detailed route of its first antenna round stopped on them
# (DRT-0218). That step had taken setup from -0.069 to -0.062 ns there; the slew and capacitance
# it repaired are now taken by the change stage against the extracted wires.
set route_repair_steps {repair repair antennas repair antennas}
# the top's test paths meet without their own repair (top-signoff-1), and a second timing repair in
# one incremental route worsened its functional setup from -0.240 to -1.142 ns and then broke the
# router's edge usage (GRT-0228)
set route_test_paths 0
set route_legalize_displacement {600 300}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
# finishing
# the change stage after routing gives each driver of a net over the slew or capacitance limit,
# by the extracted wires, a stronger cell: top-signoff-5 found 9 slew and 5 capacitance misses at
# the slow corner after the route stage
set eco_upsize 1
# the buffer that the change stage puts after a driver with no stronger cell
set eco_buffer sg13g2_buf_4
# drivers inside the hand-off margins by the extracted wires are changed as well: a transition
# over 1.88 ns (75% of the slow Liberty's 2.51 ns table end) or a load over 75% of the driver's
# capacitance limit, which leaves 5% for another extraction under the 80% that the hand-off keeps
set eco_max_transition 1.88
set eco_cap_margin 25
# hold is repaired to this margin in the functional mode at the fast corner, on the extracted wires:
# the hand-off keeps 0.05 ns in flat timing, which read an engine path 12 ps below the engine's own
# sign-off (+0.015 against +0.027 ns, pass_wdata[18] into tile SRAM A)
set eco_hold_margin 0.08
# an antenna net whose pins span more than this (um2) goes to the diode rounds rather than being
# routed again above Metal2 over its whole span (flow/eco.tcl)
set eco_reroute_span 50000
# setup is sized to this margin in the functional mode at the slow corner, on the extracted wires:
# the hand-off keeps 0.1 ns in flat timing and in sign-off, and on the same routes flat timing
# read the worst register path 0.106 ns below the top's own sign-off run (-0.248 against -0.142 ns,
# u_regs.cmd_addr[0] to ack_rdata[4], in a development build), whose clock tree the engines' views
# load differently from their netlists
set eco_setup_margin 0.25
# The stream inputs on the core clock, with their budgets from flow/wcc/constraints.sdc, are timed
# that much later in the setup step: their budgets count from the mean clock arrival, which flat
# timing takes over the engines' registers too, 0.52 ns later than the top's own view takes it
# (m_axis_tready to u_blend.fifo_count[3]: +0.583 ns at the top, +0.060 ns flat, trial top-eco-5)
set eco_flat_input_shift 0.55
set eco_flat_inputs {{s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid} 3.4 m_axis_tready 3.8}
# an sram or engine output inside the margin takes a buffer only where a row lies this near its pin
set eco_macro_reach 40.0
# output ports whose hold slack at the top is under the margin take a delay cell before their
# buffer in the change stage: the flat netlist places the output budget's reference (the mean
# clock arrival) 0.23 ns later than the top's view does, and own-checks-3 found
# m_axis_tdata[13] at -0.001 ns hold flat and +0.230 ns at the top on the same routes; the scan
# outputs have the same reference in shift mode
set eco_output_hold_ports {m_axis_* s_axis_* scan_out*}
set eco_output_hold_margin 0.35
set eco_delay_cell sg13g2_dlygate4sd3_1
# scan inputs under the same margin take a delay cell after their buffer: the flow mode times them
# with the functional budget and its own reference, and one missed hold in shift mode
set eco_input_hold_ports {scan_in*}
set eco_input_hold_margin 0.35
