# Spine scan flop swap
# Sourced by the placement stage before the cells are labelled, so that
# placement sees the scan flops' size.

set scan_enable_net [[$block findBTerm $settings(scan_enable_port)] getNet]
if {$scan_enable_net eq "NULL"} {
    error "scan_swap: port $settings(scan_enable_port) has no net"
}

# Net on a pin of an instance, or NULL
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Replace an instance by a new master of the same name, joining the same nets
# The database swaps masters only with equal pin lists, so the flop is rebuilt.
proc rebuild_flop {inst master nets} {
    set block [ord::get_db_block]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$new findITerm $pin] connect $net
        }
    }
    return $new
}

# Swap every plain flop of the band for its scan twin
# DFFHQN and SDFH both give QN = not D, so polarity holds. A flop with Q (DFFHQx4)
# gets an inverter at D, since its scan twin has QN only. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay out.
set swapped 0
set inverted 0
set kept {}
set masters [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set nets [dict create D [pin_net $inst D] CLK [pin_net $inst CLK] QN [pin_net $inst QN] SE $scan_enable_net]
        rebuild_flop $inst $scan_master $nets
        incr swapped
        dict incr masters $name
    } elseif {[regexp {^DFF(H|L)Qx4_ASAP7_75t_(R|L|SL)$} $name -> edge vt]} {
        set scan_master [$db findMaster SDF${edge}x4_ASAP7_75t_$vt]
        set data [pin_net $inst D]
        set inverted_data [odb::dbNet_create $block "[$inst getName]_scan_d"]
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "[$inst getName]_scan_inv"]
        [$inverter findITerm A] connect $data
        [$inverter findITerm Y] connect $inverted_data
        set nets [dict create D $inverted_data CLK [pin_net $inst CLK] QN [pin_net $inst Q] SE $scan_enable_net]
        rebuild_flop $inst $scan_master $nets
        incr swapped
        incr inverted
        dict incr masters $name
    } elseif {[string match DFF* $name]} {
        lappend kept [$inst getName]
    }
}
join_gate_test_enables $scan_enable_net
global_connect

# Report the swap
dict for {name count} $masters {
    puts [format "scan_swap: %-26s %6d" $name $count]
}
puts "scan_swap: $swapped flops swapped, $inverted with an inverter at D"
puts "scan_swap: [llength $kept] registers stay out of the chains: [lsort $kept]"
