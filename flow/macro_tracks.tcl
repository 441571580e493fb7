# an M5 track over a register file pin lets the router drop a via onto the
# 24 nm pin, whose enclosure then breaks the spacing to the macro's own M4
# supply rows. The macro is moved by less than one track pitch, so that its
# pins lie midway between two M5 tracks. An MY macro moves east and an R0
# macro west, into the channel that their pins share.
proc clear_of_tracks {master x orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer M5]
  set tracks [lrange [[$block findTrackGrid $layer] getGridX] 0 1]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]

  set pin [lindex [[lindex [$master getMTerms] 0] getMPins] 0]
  set box [$pin getBBox]
  set width [$master getWidth]
  if {$orientation eq "MY"} {
    set low [expr {$width - [$box xMax]}]
  } else {
    set low [$box xMin]
  }
  set wanted [expr {($pitch - ([$box xMax] - [$box xMin])) / 2}]

  set left [expr {round($x * $dbu) + $low}]
  set shift [expr {($wanted - ($left - $origin)) % $pitch}]
  if {$orientation ne "MY" && $shift > 0} {
    set shift [expr {$shift - $pitch}]
  }
  expr {(round($x * $dbu) + $shift) / double($dbu)}
}
