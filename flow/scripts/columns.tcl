# Lane column plan

namespace eval columns {}

# Split the core into eight lane columns and a centre column
proc columns::plan {block centre} {
  variable micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  variable left [expr {[$core xMin] / double($micron)}]
  variable bottom [expr {[$core yMin] / double($micron)}]
  variable right [expr {[$core xMax] / double($micron)}]
  variable top [expr {[$core yMax] / double($micron)}]
  variable width [expr {$right - $left}]
  variable height [expr {$top - $bottom}]

  # Keep every column edge on the 54 nm site grid, the centre taking the rest
  variable lane_width [expr {floor(($width - $centre) / 8.0 / 0.054) * 0.054}]
  variable centre_width [expr {$width - 8 * $lane_width}]
  variable centre_left [expr {$left + 4 * $lane_width}]
  variable centre_right [expr {$centre_left + $centre_width}]
}

proc columns::lane_left {lane} {
  variable left
  variable lane_width
  variable centre_width
  if {$lane < 4} {
    return [expr {$left + $lane * $lane_width}]
  }
  return [expr {$left + $lane * $lane_width + $centre_width}]
}

# Map a position along the lanes (lane j spans j to j + 1) to x
proc columns::position {along} {
  variable left
  variable lane_width
  variable centre_width
  if {$along <= 4} {
    return [expr {$left + $along * $lane_width}]
  }
  return [expr {$left + $along * $lane_width + $centre_width}]
}

# Name the column at x: a lane number, or centre
proc columns::at {x} {
  variable left
  variable lane_width
  variable centre_left
  variable centre_right
  if {$x < $centre_left} {
    return [expr {min(3, max(0, int(($x - $left) / $lane_width)))}]
  }
  if {$x < $centre_right} {
    return centre
  }
  return [expr {min(7, 4 + max(0, int(($x - $centre_right) / $lane_width)))}]
}
