# ----------------------------------------------------------------------
# spares_import.tcl  Database from the spliced DEF of release 1.3
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PNR_DIR)/6_3_spliced.def

# DEF carries no dont_touch, so the pool and the REVISION tie cells get
# it again here.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match registers.revision_ties.* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "import: $held cells set dont_touch"
write_db $::env(PNR_DIR)/6_3_spliced.odb
