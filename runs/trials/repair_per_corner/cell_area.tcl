# Hold buffers (hold*) and standard-cell area without fill and decap of one database
# Run from the repository: env DESIGN=turmerica_bf ODB=<path> openroad -no_init -threads 1 -exit runs/trials/repair_per_corner/cell_area.tcl
source flow/scripts/common.tcl
read_db $::env(ODB)
set a 0.0
set h 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[string match sg13g2_* [$m getName]] && ![string match sg13g2_fill* [$m getName]] && ![string match sg13g2_decap* [$m getName]]} {
    set a [expr {$a + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
  }
  if {[string match hold* [$inst getName]]} { incr h }
}
puts [format "AREA %s: %d hold buffers, %.0f um2" [file tail $::env(ODB)] $h $a]
