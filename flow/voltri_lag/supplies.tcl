# Supply pins of the cells kept from repair
# global_connect skips instances marked do-not-touch (ODB-0383), so the
# tree's buffers and delays and the antenna diodes are released for it and
# marked again.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "supplies: [llength $kept] kept cells connected"
