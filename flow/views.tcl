set view $::env(VIEW_KIND)
set output $::env(VIEW_DIR)/impatiens_pfb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

switch $view {
  lef {
    # OUTLINE AND PINS

    # Shapes are kept within 20 um of the boundary, where the pins are, and the
    # inside is closed. The outline is cut to the L by the Makefile.
    write_abstract_lef -edge_detail 20 ${output}_abstract.lef
  }
  netlist {
    # NETLIST

    # Fill and taps carry no logic and are left out; diodes and tie cells stay.
    write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $output.v
  }
  sdc {
    # CONSTRAINTS OF ONE MODE

    # Written as read after the tree, with each port delay taken from the mean
    # clock arrival at the registers.
    set mode $::env(VIEW_MODE)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC_DIR)/impatiens_pfb_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp ${output}_$mode.sdc
  }
  timing {
    # PARASITICS AND TIMING OF ONE CORNER

    # Each corner is written in a session of its own: with several corners
    # loaded, the fast view would take the slow clock-to-output and hide hold
    # at the top. The constraints are a copy without set_driving_cell, which
    # would otherwise count the clock port's driving cell into every arc.
    set corner $::env(VIEW_CORNER)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC_DIR)/impatiens_pfb_func.sdc
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
    write_spef ${output}_$corner.spef
    read_spef ${output}_$corner.spef
    write_timing_model -library_name impatiens_pfb_$corner ${output}_$corner.lib
  }
  default {
    error "views: unknown kind $view"
  }
}
