# Outline made square and the core overfilled

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# cut the die to a square on its lower edge
set die [$block getDieArea]
set side [$die dx]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $side}]]
puts "outline_square: die cut to [expr {double($side) / [$block getDbUnitsPerMicron]}] um square"

# shrink the core to the same square, less the margin
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$die yMin] + $side - $margin}]]
puts "outline_square: core cut to the square less the margin"

write_db $::env(CASE_OUT)
