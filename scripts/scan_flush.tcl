set work $::env(WORK)
read_db $::env(DB)
set block [ord::get_db_block]

# Single-input cells that a chain may pass through between two flops. Repair and hold fixing
# put buffers and delay cells on scan paths, and an inverter flips the expected pattern.
proc passes_through {master} {
  regexp {^(BUF|HB[0-9]|INV|CKINV)} $master
}

proc inverts {master} {
  regexp {^(INV|CKINV)} $master
}

# PARTITION CHAINS
# At the top a chain runs through a partition from its scan_in pin to the scan_out pin of the
# same bit. Each partition's chains were traced in its own database, and their lengths and
# senses are taken from that table.
set partition_chains {}
if {[info exists ::env(PARTITION_CHAINS)]} {
  foreach entry $::env(PARTITION_CHAINS) {
    lassign [split $entry =] master table
    set stream [open $table]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(\d+) (\d+) (\d+)$} $line -> chain length inverting]} {
        dict set partition_chains $master $chain [list $length $inverting]
      }
    }
    close $stream
  }
}

# Follows a net through buffers and inverters to the next scan input or to the chain's own scan
# output. Returns a list of {kind object inversions cells} for everything found on the way.
proc next_stages {net port} {
  global partition_chains
  set found {}
  set queue [list [list $net 0 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity cells
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend found [list port $bterm $parity $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity $cells]
      } elseif {[dict exists $partition_chains $master] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list partition [list $inst $bit] $parity $cells]
      } elseif {[passes_through $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$parity ^ [inverts $master]}] [expr {$cells + 1}]]
          }
        }
      }
    }
  }
  return $found
}

# CHAINS
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  puts "FAIL: no scan_in ports in [$block getName]"
  exit 1
}

set status 0
set members {}
set crossed {}
set table [open $work/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port "scan_out\[$chain\]"
  if {[$block findBTerm $port] eq "NULL"} {
    puts "FAIL: chain $chain has no port $port"
    set status 1
    continue
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set buffers 0
  set names {}
  set visited {}
  set through {}
  while {1} {
    if {$net eq "NULL"} {
      puts "FAIL: chain $chain is open after $length flops"
      set status 1
      break
    }
    set stages [next_stages $net $port]
    if {[llength $stages] != 1} {
      puts "FAIL: chain $chain has [llength $stages] successors after $length flops"
      set status 1
      break
    }
    lassign [lindex $stages 0] kind object parity cells
    set inversions [expr {$inversions + $parity}]
    incr buffers $cells
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "partition"} {
      lassign $object inst bit
      set key "[$inst getName] $bit"
      if {[dict exists $crossed $key]} {
        puts "FAIL: chain $chain enters [$inst getName] at scan_in\[$bit\] again"
        set status 1
        break
      }
      dict set crossed $key $chain
      set master [[$inst getMaster] getName]
      if {![dict exists $partition_chains $master $bit]} {
        puts "FAIL: chain $chain enters [$inst getName] at scan_in\[$bit\], which $master has no chain for"
        set status 1
        break
      }
      lassign [dict get $partition_chains $master $bit] inner_length inner_inverting
      incr length $inner_length
      set inversions [expr {$inversions + $inner_inverting}]
      lappend through "[$inst getName]\[$bit\]"
      set output [$inst findITerm "scan_out\[$bit\]"]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      continue
    }
    if {[dict exists $visited [$object getName]]} {
      puts "FAIL: chain $chain loops back to [$object getName]"
      set status 1
      break
    }
    dict set visited [$object getName] 1
    lappend names [$object getName]
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  dict set members $chain $names
  set via [expr {[llength $through] ? ", via [join $through {, }]" : ""}]
  puts "note: chain $chain traced through $length flops and $buffers buffers or inverters$via"
  puts $table "$chain $length [expr {$inversions % 2}]"
}
close $table

# FULL SCAN
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    puts "FAIL: [$inst getName] is a $master, which no chain can reach"
    set status 1
  }
}
set chained 0
dict for {chain names} $members {
  incr chained [llength $names]
}
if {$chained != $scan_flops} {
  puts "FAIL: [expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
  set status 1
}

# Every chain of every partition instance must be reached from a scan input of this level.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [regexp {^reasm_(bank|release)$} $master] \
      && ![dict exists $partition_chains $master]} {
    puts "FAIL: no chain table for partition $master ([$inst getName])"
    set status 1
    continue
  }
  if {![dict exists $partition_chains $master]} {
    continue
  }
  foreach bit [dict keys [dict get $partition_chains $master]] {
    if {![dict exists $crossed "[$inst getName] $bit"]} {
      puts "FAIL: chain $bit of [$inst getName] is reached from no scan input"
      set status 1
    }
  }
}

# STITCH REPORT
# The stitch lists every member once, so its counts must agree with the traced chains.
set report [file join [file dirname $::env(DB)] scan_chains.txt]
if {[file exists $report]} {
  set listed {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      puts "FAIL: unparsed line in $report: $line"
      set status 1
      continue
    }
    dict lappend listed $chain $name
  }
  close $stream
  dict for {chain names} $listed {
    if {[dict exists $members $chain] && [dict get $members $chain] ne $names} {
      puts "FAIL: chain $chain differs from the stitch report ([llength $names] listed)"
      set status 1
    }
  }
} else {
  puts "note: no stitch report beside the database"
}

# BROKEN COPY
# The middle flop of chain 1 loses its scan input in the netlist only, to show that the
# simulation catches a cut chain. The database on disk is never written. At the top, whose
# first chains hold only partition flops, the first later chain with flops of its own is cut.
if {[info exists ::env(BREAK)] && $::env(BREAK)} {
  set cut [expr {min(1, $chains - 1)}]
  while {$cut < $chains - 1 && [llength [dict get $members $cut]] == 0} {
    incr cut
  }
  set names [dict get $members $cut]
  set victim [$block findInst [lindex $names [expr {[llength $names] / 2}]]]
  [$victim findITerm SI] disconnect
  puts "break: scan input of [$victim getName] left open"
}

write_verilog $work/netlist.v
exit $status
