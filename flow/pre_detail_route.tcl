# Before detailed routing

# Put the met3 tracks on the rails' rows
# The grid joins each met1 rail to the met4 stripes of its supply with a
# via stack, whose met3 pad is 1.58 x 0.33 um at the rail's height. The
# platform's met3 tracks lie at 0.34 + 0.68 k um, half a pitch off the rails
# (rows every 2.72 um from 10.88 um), so a wire on either track beside a
# rail passes that pad at 0.025 um against met3's 0.3 um spacing: two of
# every four met3 tracks are blocked at every stripe of the rail's supply,
# and with stripes of both supplies every 13.57 um a horizontal met3 wire
# longer than that can use only half of the tracks. Global routing counts
# the pads as taking no track, since they lie between two. On tracks at
# 0.68 k um a pad lies on one track, and the tracks beside it keep
# 0.365 um: one of every four is blocked. met1, met2 and met4 keep the
# platform's tracks, which already lie best against the rails and stripes.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set met3 [$tech findLayer met3]
set pitch [$met3 getPitchY]
set row [lindex [$block getRows] 0]
set row_y [lindex [$row getOrigin] 1]
set offset [expr {$row_y % $pitch}]
if {$offset == 0} {
  set offset $pitch
}
odb::dbTrackGrid_destroy [$block findTrackGrid $met3]
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 \
  -y_offset [expr {$offset / double($dbu)}] -y_pitch [expr {$pitch / double($dbu)}]
set grid [$block findTrackGrid $met3]
set first [lindex [$grid getGridY] 0]
if {($row_y - $first) % $pitch != 0} {
  utl::error FLW 940 "met3 tracks from [expr {$first / double($dbu)}] um miss the rows at [expr {$row_y / double($dbu)}] um"
}
puts [format "pre_detail_route: met3 tracks every %.2f um from %.2f um, on the rails" \
  [expr {$pitch / double($dbu)}] [expr {$first / double($dbu)}]]
