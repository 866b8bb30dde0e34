# Final database settings

# Extraction rules of the kit, one set for each corner's parasitics
set rules_dir [file join $env(PDK_ROOT) sky130A libs.tech openlane]
set extraction_rules [dict create \
  ss [file join $rules_dir rules.openrcx.sky130A.max.calibre] \
  tt [file join $rules_dir rules.openrcx.sky130A.nom.calibre] \
  ff [file join $rules_dir rules.openrcx.sky130A.min.calibre]]

# Corners of the hand-off views
set view_corners [dict create \
  ss sky130_fd_sc_hd__ss_100C_1v60 \
  tt sky130_fd_sc_hd__tt_025C_1v80 \
  ff sky130_fd_sc_hd__ff_n40C_1v95]
