# Outline target bad case

read_db $::env(TARGET_SOURCE)
set block [ord::get_db_block]

# Widen the core by a tenth
set core [$block getCoreArea]
set width [expr {round(1.1 * [$core dx])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]]

write_db $::env(TARGET_BAD)
