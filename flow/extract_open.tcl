# Parasitics of a routed level from OpenROAD's own extractor
#
# Runs in OpenROAD on the level's DEF, with the kit's via resistances in the database as
# sign-off extracts them. The layout tool's extraction splits long wires finely and finds
# less coupling on them: on the 1066 MHz grade's top it put the clock trunks up to 32 ps
# early, so its timing ECO left misses that sign-off read.

set platform_dir $::env(PLATFORM_DIR)

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances from the platform's layer settings, in kilohms there
set settings [open [file join $platform_dir setRC.tcl]]
foreach line [split [read $settings] \n] {
  if {[regexp {^set_layer_rc -via (V\d+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
