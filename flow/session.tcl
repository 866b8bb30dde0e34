# Sardine-AFD back-end session

# Read the libraries, the database and the three modes, each at the slow and the fast corner
# The SRAMs have a typical view only, so the same view serves both corners and their derates come from the
# constraints. Set ::clock_tree_built before sourcing this file once the tree stands.
proc read_scenes {database} {
  global env
  set lib_dir [file dirname $env(LIB_SLOW)]
  set corners [dict create ss $env(LIB_SLOW) ff [file join $lib_dir sky130_fd_sc_hd__ff_n40C_1v95.lib]]
  dict for {corner lib} $corners {
    read_liberty $lib
  }
  foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_db $database
  read_modes
  set macros {}
  foreach lib [get_libs sky130_sram_*] {
    lappend macros [get_name $lib]
  }
  dict for {corner lib} $corners {
    set cell_lib [file rootname [file tail $lib]]
    foreach mode {acq mon shift} {
      define_scene ${mode}_$corner -mode $mode -liberty [concat $cell_lib $macros]
    }
  }
  define_scene electrical_ss -mode electrical -liberty [concat [file rootname [file tail $env(LIB_SLOW)]] $macros]
  set_mode acq
}

# Read the constraints of every mode
# Reading them again after the tree puts the port budgets on the mean clock arrival. The spare clock gates count as
# enabled. Every mode holds scan_en and test_mode constant, and a constant net is neither timed nor repaired, so the
# drivers and limits are also read into a mode of their own without case analysis, where repairs see the slew on
# those nets.
proc read_modes {} {
  global env
  foreach mode {acq mon shift} {
    read_sdc -mode $mode $env(SDC_[string toupper $mode])
    read_sdc -mode $mode [file join [file dirname $env(SDC_ACQ)] spare_gates.sdc]
  }
  read_sdc -mode electrical [file join [file dirname $env(SDC_ACQ)] electrical.sdc]
}

# Report setup and hold of every scene
proc report_scenes {stage} {
  foreach mode {acq mon shift} {
    set line [format "%s: %-5s" $stage $mode]
    foreach corner {ss ff} {
      set scene ${mode}_$corner
      append line [format "  %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    puts $line
  }
}

# Keep decap off the sides of the tie cells
# A tie cell beside some cells breaks the npc spacing rule, so legalizing keeps one site free on either side of it.
# Fill placement does not heed that padding: decap found there is swapped for plain fill, which has no npc.
proc clear_tie_sides {decap_cells fill_cells} {
  set block [ord::get_db_block]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      lappend ties [$inst getBBox]
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $decap_cells} {
      continue
    }
    set box [$inst getBBox]
    foreach tie $ties {
      if {[$box yMin] == [$tie yMin] && [$box xMin] <= [$tie xMax] + $site_width && [$box xMax] >= [$tie xMin] - $site_width} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  filler_placement $fill_cells
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  puts "session: $removed decap cells beside tie cells swapped for fill"
}
