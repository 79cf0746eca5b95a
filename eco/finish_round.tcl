# Supplies of a closure round's database
#
# The round keeps the clock tree's cells and nets from its repairs by
# marking them do-not-touch, and the marks are saved with the database.
# global_connect leaves a kept cell alone, so the round's last
# global_connect left 2,394 clock cells of run n5c with their supply pins on
# no net, and sign-off's IR check could not count their current. The marks
# are the round's working state: they are cleared here, every cell's supply
# pins are connected again, and a cell still without supply stops the stage.

read_db $::env(FINISH_INPUT_DB)
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      break
    }
  }
}
puts "finish_round: $released kept cells released, $unconnected cells with a supply pin on no net"
if {$unconnected > 0} {
  error "finish_round: $unconnected cells have a supply pin on no net"
}
write_db $::env(FINISH_OUTPUT_DB)
