# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8
set band_height [expr {20 * [$block getDbUnitsPerMicron]}]

# Collect the scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
puts "scan: [llength $flops] scan flops in $chain_count chains of up to $per_chain"

# Order one stripe of the core as a serpentine over bands of rows
proc serpentine {stripe band_height} {
  set keyed {}
  foreach flop $stripe {
    lassign $flop x y inst
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Net on an output, made where nothing reads it yet
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].$pin.scan"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [serpentine $stripe $band_height]

  # Keep a synchronizer's first stage off the end of the chain
  if {[string match *stage1* [[lindex $order end] getName]] && [llength $order] > 1} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  # Feed the first flop from the chain's input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  # Link each flop to the one before
  # SDFH has QN only, so every link inverts the shifted data.
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  # Take the chain's output off its tie cell
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "scan: chain $chain from [[lindex $order 0] getName] to [[lindex $order end] getName], [llength $order] flops"
}
