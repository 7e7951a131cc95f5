# a small picture of a placed database: cells grey, macros dark, clock gates green
# The GUI's save_image needs a display, which the build machines lack, so
# the picture is drawn here and written as a plain PNG.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set size 384
set scale [expr {double($size) / max([$die dx], [$die dy])}]
set width [expr {int(ceil([$die dx] * $scale))}]
set height [expr {int(ceil([$die dy] * $scale))}]

set white [binary format cccc -1 -1 -1 -1]
set pixels [lrepeat [expr {$width * $height}] $white]

proc paint {x0 y0 x1 y1 color} {
  global pixels width height scale die
  set left [expr {max(0, int(($x0 - [$die xMin]) * $scale))}]
  set right [expr {min($width - 1, int(($x1 - [$die xMin]) * $scale))}]
  set bottom [expr {max(0, int(($y0 - [$die yMin]) * $scale))}]
  set top [expr {min($height - 1, int(($y1 - [$die yMin]) * $scale))}]
  for {set y $bottom} {$y <= $top} {incr y} {
    set row [expr {($height - 1 - $y) * $width}]
    for {set x $left} {$x <= $right} {incr x} {
      lset pixels [expr {$row + $x}] $color
    }
  }
}

set cell [binary format cccc -76 -76 -76 -1]
set macro [binary format cccc 64 64 64 -1]
set gate [binary format cccc 0 -96 0 -1]
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    lappend gates $box
  } else {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cell
  }
}
# gates drawn last and enlarged so that each shows
set grow [expr {1.0 / $scale}]
foreach box $gates {
  paint [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] $gate
}

proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw {}
for {set y 0} {$y < $height} {incr y} {
  append raw \x00 [join [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]] ""]
}
set channel [open $::env(IMAGE_OUT) wb]
puts -nonewline $channel "\x89PNG\r\n\x1a\n"
puts -nonewline $channel [chunk IHDR [binary format IIccccc $width $height 8 6 0 0 0]]
puts -nonewline $channel [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $channel [chunk IEND ""]
close $channel
puts "placement_image: [llength $gates] gates, ${width}x${height} pixels"
