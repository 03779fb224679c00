# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The reset synchronizers stay plain and off the chains.
set kept_pattern {u_clocks.u_*_sync.*}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge inverted drive suffix]} {
    continue
  }
  set name [$inst getName]
  if {[string match $kept_pattern $name]} {
    incr kept
    continue
  }

  # SDFH and SDFL have QN only, so a flop with Q can't be swapped in place.
  if {$inverted eq ""} {
    error "$name is a $master_name, which has no scan twin with Q"
  }
  set scan_master [$db findMaster SDF${edge}${drive}_${suffix}]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "$name drives nothing"
  }
  odb::dbInst_destroy $inst

  # Until the chains are stitched, each flop shifts its own output back in.
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops, $kept synchronizer flops kept"

# Clock gate test enables
# Synthesis ties SE low on the gates it inferred. Each goes to scan_en, so
# the gated registers shift, and the tie cell left without a load goes.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set moved 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "[$inst getName] has SE on [$net getName], which is neither scan_en nor tied low"
  }

  $test_enable disconnect
  $test_enable connect $scan_enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  incr moved
}

set on_scan_enable 0
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    incr on_scan_enable
  }
}
if {$on_scan_enable != [llength $gates]} {
  error "$on_scan_enable of [llength $gates] clock gates have SE on scan_en"
}
puts "Scan swap: $moved clock gates moved from a tie to scan_en, all [llength $gates] now on it"
