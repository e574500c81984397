# Before detailed routing

# Keep the macro clock branch's double width on M6 and M7 only
# The branch's long nets carry a rule of double width and spacing from the
# tree stage. At double width on M5 the router left 21 'Rect Only' markers on
# macro_clock_split_net and macro_clock_east_net that it could not clear in
# ten iterations, so below M6 the rule keeps the layer's own width and only
# the double spacing. The nets run along the RAM pin row, east to west, on M6.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule macro_clock_wide]
if { $rule == "NULL" } {
  error "the macro clock rule macro_clock_wide is not in the database"
}
set tech [ord::get_db_tech]
set narrowed {}
foreach name {M1 M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if { $layer_rule != "NULL" } {
    $layer_rule setWidth [$layer getWidth]
    lappend narrowed $name
  }
}
puts "Macro clock rule: default width on [join $narrowed {, }]"
