lassign $argv input_spef output_spef
set input [open $input_spef r]
set output [open $output_spef w]
set names {}
set section header
set dropped ""

# The dropped net is the first with a plain name, one cell driver that is not a tie cell, and at least one cell load.
# A plain name keeps the SPEF and STA spellings equal.
while {[gets $input line] >= 0} {
  if {$line eq "*NAME_MAP"} {
    set section names
  } elseif {[string match "\*D_NET *" $line]} {
    set section net
    set block [list $line]
    set net [lindex $line 1]
    set drivers {}
    set loads 0
    continue
  }

  if {$section eq "names" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set names $index $name
  } elseif {$section eq "names" && $line ne "*NAME_MAP"} {
    set section header
  } elseif {$section eq "net"} {
    lappend block $line
    if {[regexp {^\*I \S+ O \*D (\S+)} $line -> cell]} {
      lappend drivers $cell
    } elseif {[regexp {^\*I \S+ I } $line]} {
      incr loads
    } elseif {$line eq "*END"} {
      set section nets
      set name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
      if {$dropped eq "" && [regexp {^[A-Za-z0-9_]+$} $name] && [llength $drivers] == 1
          && ![regexp {^TIE(HI|LO)} [lindex $drivers 0]] && $loads} {
        set dropped $name
      } else {
        puts $output [join $block \n]
      }
    }
    continue
  }
  puts $output $line
}
close $input
close $output

if {$dropped eq ""} {
  puts stderr "No net in $input_spef fits"
  exit 1
}
puts $dropped
