source flow/settings.tcl
source flow/lib.tcl

# DEF and routing guides of one database, for a digest of its content
read_db $env(DUMP_DB)
file mkdir $env(DUMP_DIR)
write_def $env(DUMP_DIR)/design.def

set channel [open $env(DUMP_DIR)/guides.txt w]
foreach net [[block] getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $channel "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel
