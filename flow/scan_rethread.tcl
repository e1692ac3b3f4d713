# Scan links of the gate enable flops
# The tree stage moves each regional gate's enable flop beside its gate, after
# the scan stitch has ordered the chains by the global placement, so a link
# into or out of such a flop can cross a bank row. Each such flop leaves its
# chain and is threaded in again after the nearest flop of a core_clk chain.
# scan_chains.txt is written again to match. It runs before global routing,
# so that no routed wire changes; it reads the stitch's own list, kept as
# scan_chains_stitched.txt (the global placement stage removes that copy), and
# stops if a link in that list is not in the database.

proc scan_chain_lists {path} {
    set chains [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        # Names keep their backslashes, so the line is not read as a list
        set space [string first " " $line]
        if {$space < 0} continue
        dict lappend chains [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
    }
    close $file
    return $chains
}

proc scan_q_net {block name} {
    return [[[$block findInst $name] findITerm Q] getNet]
}

proc scan_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Flop whose Q reaches this net through buffers (hold repair puts them on scan links)
proc scan_source_flop {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![scan_buffer $inst]} {
            if {[[$driver getMTerm] getName] ne "Q"} { return "" }
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Buffers that serve only this scan link, from its end back towards the flop
proc scan_link_buffers {net} {
    set buffers {}
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set inst [[net_driver $net] getInst]
        if {![scan_buffer $inst]} break
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    return $buffers
}

# The pin that takes this chain position's scan data: the next flop's SCD, or
# the scan_out port's buffer input or the port itself for the last flop
proc scan_successor_pin {block chains chain position} {
    set flops [dict get $chains $chain]
    if {$position + 1 < [llength $flops]} {
        return [[$block findInst [lindex $flops [expr {$position + 1}]]] findITerm SCD]
    }
    return ""
}

set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set stitched_file $::env(RESULTS_DIR)/scan_chains_stitched.txt
if {![file exists $stitched_file]} { file copy $chain_file $stitched_file }
set chains [scan_chain_lists $stitched_file]

# Every link of the list must stand in the database
dict for {chain flops} $chains {
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set flop [$block findInst [lindex $flops $i]]
        if {$flop eq "NULL"} { error "scan flop [lindex $flops $i] of chain $chain is not in the database" }
        set scan_in [[$flop findITerm SCD] getNet]
        if {$scan_in eq "NULL" || [scan_source_flop $scan_in] ne [lindex $flops [expr {$i - 1}]]} {
            error "scan link [lindex $flops [expr {$i - 1}]] -> [lindex $flops $i] of chain $chain is not in the database"
        }
    }
}
set rethreaded {}
set ::scan_buffers_removed 0
foreach inst [$block getInsts] {
    if {![string match *gate_enable_q* [$inst getName]]
        || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set found ""
    dict for {chain flops} $chains {
        set position [lsearch -exact $flops $name]
        if {$position >= 0} { set found [list $chain $position] }
    }
    if {$found eq ""} { error "enable flop $name is on no chain" }
    lassign $found chain position
    set flops [dict get $chains $chain]
    if {$position + 1 >= [llength $flops]} { error "enable flop $name ends chain $chain" }

    # Out of its chain: the successor takes the flop's own scan data, and the
    # hold buffers of the old link go
    set scan_in_net [[$inst findITerm SCD] getNet]
    set successor [scan_successor_pin $block $chains $chain $position]
    set old_buffers [scan_link_buffers [$successor getNet]]
    $successor disconnect
    $successor connect $scan_in_net
    foreach buffer $old_buffers {
        set nets [lmap iterm [$buffer getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
        odb::dbInst_destroy $buffer
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
    incr ::scan_buffers_removed [llength $old_buffers]
    [$inst findITerm SCD] disconnect
    dict set chains $chain [lreplace $flops $position $position]

    # Nearest core_clk chain flop that is not last on its chain
    lassign [$inst getLocation] x y
    set best ""
    dict for {other others} $chains {
        if {$other == 7} continue
        set index 0
        foreach candidate [lrange $others 0 end-1] {
            lassign [[$block findInst $candidate] getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $other $index]
                set best_distance $distance
            }
            incr index
        }
    }
    lassign $best new_chain new_position
    set after [scan_successor_pin $block $chains $new_chain $new_position]
    set previous [lindex [dict get $chains $new_chain] $new_position]
    # The previous link's hold buffers now lead into the moved flop
    [$inst findITerm SCD] connect [$after getNet]
    $after disconnect
    $after connect [scan_q_net $block $name]
    dict set chains $new_chain [linsert [dict get $chains $new_chain] [expr {$new_position + 1}] $name]
    lappend rethreaded [list $name $chain $new_chain $previous [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

set file [open $chain_file w]
dict for {chain flops} $chains {
    foreach flop $flops { puts $file "$chain $flop" }
}
close $file
foreach entry $rethreaded {
    lassign $entry name from to previous distance
    puts [format "Scan rethread: %s from chain %s to chain %s after %s (%.1f um)" $name $from $to $previous $distance]
}
puts "Scan rethread: $::scan_buffers_removed link buffers removed"
set ::scan_rethreaded [llength $rethreaded]
