# Every third M7 track over the whole die is left to the buses of the top.
# Each becomes a routing blockage one wire wide, centred on the track, so the
# router and the grid keep off it while both neighbours stay usable.
set reserved_layer [$tech findLayer M7]
set reserved_grid [$block findTrackGrid $reserved_layer]
set reserved_width [$reserved_layer getWidth]
set die [$block getDieArea]
set reserved_tracks 0
foreach track [$reserved_grid getGridX] {
  if {$reserved_tracks % 3 == 0} {
    odb::dbObstruction_create $block $reserved_layer \
      [expr {$track - $reserved_width / 2}] [$die yMin] \
      [expr {$track + $reserved_width / 2}] [$die yMax]
  }
  incr reserved_tracks
}
puts "M7 reservation: [expr {($reserved_tracks + 2) / 3}] of $reserved_tracks tracks"
