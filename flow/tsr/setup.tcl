# DESIGN
set design tsr
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macro_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# LIBRARIES
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The cells' timing views are the flow installation's copy of the kit's, which sign-off reads.
# The kit's own revision gives larger pin capacitance ranges, which timed 0.14 ns slower than
# sign-off on one recorded path.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib $cell_lib_dir/sg13g2_stdcell_$corner.lib
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $kit/sg13g2_sram/lef/$master.lef
  lappend macro_libs $kit/sg13g2_sram/lib/${master}_$corner.lib
}

# SYNTHESIS
# Flops map to sg13g2_dfrbp_1 alone, so that scan replacement has one twin for each.
set synth_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set tie_fanout 8
set tie_span 20.0                   ;# um along a macro edge that one tie serves
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# SCAN
set scan_kept_flops {u_test_core.u_entry.first_stage$_DFF_PN0_ u_test_core.entered$_DFF_PN0_ u_test_core.armed$_DFF_PN0_ u_test_fabric.u_entry.first_stage$_DFF_PN0_ u_test_fabric.entered$_DFF_PN0_ u_test_fabric.armed$_DFF_PN0_}
set scan_chains {clk_core 7 clk_fabric 1}   ;# chains per clock, numbered in this order
set scan_band 40.0                 ;# height of the serpentine bands within a chain's strip
set scan_out_buffer sg13g2_buf_2

# MACROS
# Each macro of the floorplan by master and by a rule on its instance path.
set macro_roles {
  way0   {RM_IHPSG13_1P_256x32_c2_bm_bist {u_limiter\.u_way0\.}}
  way1   {RM_IHPSG13_1P_256x32_c2_bm_bist {u_limiter\.u_way1\.}}
  way2   {RM_IHPSG13_1P_256x32_c2_bm_bist {u_limiter\.u_way2\.}}
  way3   {RM_IHPSG13_1P_256x32_c2_bm_bist {u_limiter\.u_way3\.}}
  ka_key_lo {RM_IHPSG13_1P_256x64_c2_bm_bist {u_key_bank\.u_ka_key_lo\.}}
  ka_key_hi {RM_IHPSG13_1P_256x64_c2_bm_bist {u_key_bank\.u_ka_key_hi\.}}
  ka_sub_lo {RM_IHPSG13_1P_256x64_c2_bm_bist {u_key_bank\.u_ka_sub_lo\.}}
  ka_sub_hi {RM_IHPSG13_1P_256x64_c2_bm_bist {u_key_bank\.u_ka_sub_hi\.}}
  kb_key_lo {RM_IHPSG13_1P_256x64_c2_bm_bist {u_key_bank\.u_kb_key_lo\.}}
  kb_key_hi {RM_IHPSG13_1P_256x64_c2_bm_bist {u_key_bank\.u_kb_key_hi\.}}
  kb_sub_lo {RM_IHPSG13_1P_256x64_c2_bm_bist {u_key_bank\.u_kb_sub_lo\.}}
  kb_sub_hi {RM_IHPSG13_1P_256x64_c2_bm_bist {u_key_bank\.u_kb_sub_hi\.}}
  buf0   {RM_IHPSG13_2P_256x32_c2_bm_bist {(g_port\[0\]\.u_builder|u_builder0)\.u_buf\.}}
  buf1   {RM_IHPSG13_2P_256x32_c2_bm_bist {(g_port\[1\]\.u_builder|u_builder1)\.u_buf\.}}
}

# FLOORPLAN
set site CoreSite
set start_utilization 0.50
set die_aspect 3.0
# The outline was fixed at RTL freeze (50% of the frozen RTL's cells after scan, plus the macros)
# and does not change afterwards. Cells added by later RTL changes raise the utilization at scan
# replacement, which may reach max_start_utilization.
set die_height 1345.68             ;# um; the die is 4,037.04 x 1,345.68 um
set max_start_utilization 0.55
set ring_margin 30.24              ;# core to die on every side, on the site grid both ways
set channel_width 100.0            ;# between facing pin edges
set macro_spacing 2.0              ;# least gap between any two macros
set min_core_height 1080.0         ;# below this the macro wings do not fit
set macro_halo 5.0                 ;# rows cut round every macro
set signal_layers {Metal2 Metal5}

# PINS
# Order along each edge from west to east, as in the integration notes. Each port stands for its
# bits from bit 0.
set pin_order {
  north {
    west {
      mac0_rx_tdata mac0_rx_tkeep mac0_rx_tvalid mac0_rx_tready mac0_rx_tlast mac0_rx_tuser mac0_rx_sof
      mac1_rx_tdata mac1_rx_tkeep mac1_rx_tvalid mac1_rx_tready mac1_rx_tlast mac1_rx_tuser mac1_rx_sof
    }
    east {
      mac0_tx_tdata mac0_tx_tkeep mac0_tx_tvalid mac0_tx_tready mac0_tx_tlast mac0_tx_sof
      mac1_tx_tdata mac1_tx_tkeep mac1_tx_tvalid mac1_tx_tready mac1_tx_tlast mac1_tx_sof
    }
  }
  south {
    west {
      ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp
      test_mode scan_en scan_in scan_out
    }
    middle {clk_fabric clk_core}
    east {rst_fabric_n rst_core_n tod_sec tod_nsec tod_valid tod_pps pps_in}
  }
}
set pin_layers {Metal2 Metal4}
set pin_width 0.2
set pin_length 1.0
set pin_edge_margin 20.0           ;# from the wings and the centre
set clock_pin_span 5.0             ;# each side of the centre

# POWER GRID
set rail_width 0.44
set ring {width 5.0 spacing 2.0 offset 3.0}
set metal5_strap {width 1.0 pitch_rows 12 offset_rows 5}
set topmetal1_strap {width 3.6 spacing 3.0 pitch 60.0 offset 20.0}

# REPAIR
# No repair after synthesis uses the weakest buffer. Global placement's repair had built trees
# of it on high-fanout nets, with up to 1.1 ns of slew, and they set the worst paths of the
# first layouts.
set repair_dont_use {sg13g2_buf_1}
set repair_cap_margin 15           ;# percent below 300 fF on estimated wires, for max RC
set closure_cap_margin 5           ;# percent, on the slow corner's extracted wires
set closure_driver_buffer sg13g2_buf_4

# PLACEMENT
set place_density 0.60
set port_buffer sg13g2_buf_4
set macro_input_buffer sg13g2_buf_2
set macro_output_buffer sg13g2_buf_4
set macro_buffer_offset 3.0        ;# um beyond the halo
set reset_tree_min_pins 32         ;# a net with this many reset pins gets a tree
set reset_tree_fanout 8
set reset_leaf_buffer sg13g2_buf_4
set reset_trunk_buffer sg13g2_buf_8
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set mouth_density 0.70             ;# ceiling beside the LIM and BUF channel mouths
set mouth_depth 150.0              ;# extent of those regions into the centre
set spare_padding 1                 ;# free sites on each side of a spare gate

# CLOSURE
# Weak stages on the worst setup paths, at the slow corner on the extracted wires
set weak_stage_paths 200           ;# worst paths read, one per endpoint
set weak_stage_slack 0.6           ;# ns; paths with more slack are left as they are
set weak_stage_slew 0.35           ;# ns of output slew above which a stage is weak
set weak_stage_delay 0.5           ;# ns of cell delay above which a stage is weak
set weak_stage_rounds 3
set weak_stage_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# EXTRACTION
# As sign-off extracts: the kit's OpenRCX rules, its cut resistances (ohm per cut), and each
# corner's capacitance scaled from nominal, slow with max RC and fast with min RC.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set extraction_scale {slow 1.12 fast 0.88}

# WIRE ESTIMATES
# Layer resistance (kohm/um) and capacitance (pF/um) of the platform's correlation. On the
# recorded routed layout, nets that the estimate put at 32 to 256 fF extracted 1.1 to 1.4 times
# as much, so the estimate's capacitance is raised. With 1.12 the estimate's worst setup slack
# there came within 0.2 ns of the extracted one, and its TNS was the more pessimistic.
set layer_rc {
  Metal1 {8.54576e-03 1e-10}
  Metal2 {2.53519e-03 1.69121e-04}
  Metal3 {1.54329e-03 1.82832e-04}
  Metal4 {6.31424e-04 1.66454e-04}
  Metal5 {6.84051e-04 8.57431e-05}
}
set wire_rc {signal {2.07259e-03 1.73072e-04} clock {2.48603e-03 1.44812e-04}}
set estimate_cap_scale 1.12

# REPORTS
set report_paths 10
