# synthesis
set top wcc_engine
set rtl_files {
  rtl/wcc_engine_pkg.sv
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
  rtl/wcc_sram_512x64.sv
  rtl/wcc_sram_256x32.sv
  rtl/wcc_clock_gate.sv
  rtl/wcc_sync.sv
  rtl/wcc_reset_sync.sv
}
set blackboxes {}
set blackbox_parameters {}
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set hard_blocks {}
set abc_delay_ps 7500
set keep_modules {}

# scan
set scan_chains 6
set scan_domains {clk 0 6}
set scan_max_length 1000

# floorplan
set die_width 1165.44
set die_height 1595.16
set core_margin 10.0
set macro_halo 20.0
set table_channel 60.0
set channel_buffer_cell sg13g2_buf_4
set signal_layers {Metal1 Metal5}
set pin_layers {Metal3 Metal5}

# power grid
set grid_layers {Metal5 TopMetal1}
set supply_pin_layer TopMetal1
set metal5_width 2.2
set topmetal1_width 4.0
set topmetal1_pitch 75.6
set topmetal1_offset 20.0
set sram_metal5_pitch 20.0
set sram_metal5_offset 8.0

# placement
# timing-driven global placement changed the logic of 53 registers (sign-off equivalence against
# synthesis); routability alone keeps the netlist
set place_modes {-routability_driven}
set legalize_displacement {500 100}
set place_density 0.60
set place_edits flow/wcc_engine/port_buffers.tcl
set port_buffer_cell sg13g2_buf_4
set feed_buffer_cell sg13g2_buf_8

# clock tree
# leaves of at most eight sinks, as the kit's fanout limit binds the tree too
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set sram_tap_buffer sg13g2_buf_4
set sram_tap_buffers 7
set hold_margin 0.05

# routing
set clock_layers {Metal2 Metal5}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 30
# extraction read up to 5% more than the routed estimate on three port and sram pins (engine-signoff-3),
# and a flip-flop output 305 fF against 300 with the margin at 10% and the sign-off wire scaling.
# The hand-off keeps every net under 80% of the slow Liberty's 2.51 ns table end and every driver
# under 80% of its capacitance limit, and the repair holds 5% more for the extracted wires
set route_slew_margin 25
set route_cap_margin 25
# setup is repaired to a 0.1 ns margin, which the hand-off keeps at the slow corner
set route_setup_margin 0.1
# Tile sram a's read data above the table runs the length of the channel to its capture, where
# no cell can stand: three times the spacing took the worst pin from 62.0 to 37.7 of its 64 fF
# (engine-ndr-1 against engine-eco-1)
set channel_ndr_spacing {*3}
# the antenna diodes load the nets they sit on: one more repair round follows them
set route_repair_steps {repair repair antennas repair antennas}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
# finishing
# the change stage after routing gives each driver of a net over the slew or capacitance limit,
# by the extracted wires, a stronger cell: engine-signoff-6 found one fanout buffer at 325 fF
# against 300 at the slow corner after the route stage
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
# series repair buffers whose chain's driver and last load stand within this reach (um) are
# removed in the change stage's first pass, chains of this many cells and more (flow/remove_chains.tcl).
# A single series buffer adds delay just as a chain does: clean-signoff-7's engine kept 92 of them,
# and flat timing's worst functional path (u_phase.column_step[1][1] to column_step[0][30], +0.031 ns
# at the slow corner against the hand-off's +0.10 ns) ran through two (rebuffer13894 and
# rebuffer14396, 0.21 ns), where chains of two and more had gone.
set eco_remove_chains {60.0 1}
# drivers on paths under this setup margin (ns) whose output ramps slower than this (ns) take a
# stronger cell or a buffer in the change stage's first pass. On clean-signoff-5's routed engine the
# two steps removed 403 buffers in 67 chains and buffered two one-size gates, and sign-off's setup
# went from +0.083 to +0.216 ns, hold from +0.092 to +0.100 ns (trial engine-eco-chains-2; the
# chains alone gave +0.139 ns in engine-eco-chains-1)
set eco_setup_drivers {0.2 0.5}
# an antenna net whose pins span more than this (um2) goes to the diode rounds rather than being
# routed again above Metal2 over its whole span (flow/eco.tcl)
set eco_reroute_span 50000
# an sram output inside the margin takes a buffer only where a row lies this near its pin
set eco_macro_reach 40.0
