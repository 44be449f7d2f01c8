set block [ord::get_db_block]
set faults {}

# supplies of added cells
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# macros inside the core, on the grid, apart
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro [$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every endpoint constrained
# An input bit that the logic never reads shows as an unconstrained endpoint
# once the delays refer to the built tree. It is listed, but times nothing.
if {![check_setup -no_clock -generated_clocks]} {
  lappend faults "clock pins unclocked or generated clocks unconnected"
}
set listing [file join $::env(REPORTS_DIR) unconstrained.txt]
check_setup -verbose -unconstrained_endpoints > $listing
set file [open $listing]
while {[gets $file line] >= 0} {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
      && [llength [[$bterm getNet] getITerms]] == 0} {
    puts "check: input $name drives nothing"
  } else {
    lappend faults "unconstrained endpoint $name"
  }
}
close $file

if {[llength $faults] > 0} {
  error "stage checks failed:\n[join $faults \n]"
}
