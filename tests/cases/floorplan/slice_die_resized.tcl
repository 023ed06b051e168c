# Slice die sized again from its utilization

# Expect: is the outline frozen at RTL freeze
$block setDieArea [odb::new_Rect 0 0 100965 130931]
set die [$block getDieArea]
