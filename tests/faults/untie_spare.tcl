# Deliberate test bug for check-final. One input of a spare cell is cut from
# its tie cell in the finished database, which is written back in place.
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    # An ECO's spares are wired into the logic, so only a tied input is cut.
    if {![string match spare_*_tie_lo [$net getName]]} continue
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    puts "[$inst getName]/[[$iterm getMTerm] getName] cut from [$net getName]"
    write_db $database
    exit 0
  }
}
puts "no spare input to cut"
exit 1
