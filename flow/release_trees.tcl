# After global placement

# Free the fanout tree nets for repair
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match fanout_tree* [[$driver getInst] getName]]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "release_trees: $released fanout tree nets open to repair"

# Fence the narrow gaps for the detailed placer
# Global placement diverges with a region that holds only fixed cells
# (GPL-0304), and the soft blockages already keep it out of the gaps.
source [file join $::env(HEATHER_ROOT) flow gap_fences.tcl]
