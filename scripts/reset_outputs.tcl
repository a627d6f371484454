# Reset fall to the handshake outputs

set out $::env(RESET_OUT)
set top_netlist $::env(RESET_TOP_NETLIST)
set top_spef $::env(RESET_TOP_SPEF)
set tile_lib $::env(RESET_TILE_LIB)
set label "reset_outputs"
file mkdir $out

# Stop on anything that leaves the result in doubt
proc refuse {text} {
    global label
    puts "$label: FAIL, $text"
    exit 2
}

# Bounds in ps, one for each reset
set bounds [dict create rst_core_n $::env(RESET_CORE_BOUND) rst_cfg_n $::env(RESET_CFG_BOUND)]
dict for {reset bound} $bounds {
    if {![string is double -strict $bound]} {
        refuse "bound '$bound' of $reset is not a number of ps"
    }
}
foreach input [concat $top_netlist $top_spef $tile_lib $::env(SLOW_LIBS_LIST)] {
    if {![file readable $input]} {
        refuse "missing input $input"
    }
}

# Read the slow corner, the tile's slow view and the routed top
foreach lib [concat $::env(SLOW_LIBS_LIST) $tile_lib] {
    read_liberty $lib
}
read_verilog $top_netlist
link_design nlm_top
read_spef $top_spef
set ::nlm_mode func
set ::clock_tree_built 1
read_sdc constraints/nlm_top/func.sdc
set_propagated_clock [all_clocks]

# Read a value of the first report line that matches a pattern
proc report_value {file pattern column} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set value ""
    foreach line [split $text "\n"] {
        if {[regexp $pattern $line]} {
            set value [lindex $line $column]
            break
        }
    }
    if {![string is double -strict $value]} {
        refuse "no value for '$pattern' in $file"
    }
    return $value
}

# Largest delay of the clear arc in a delay calculation report
proc clear_delay {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set delays [regexp -all -inline {Delay = ([0-9.]+)} $text]
    if {![llength $delays]} {
        refuse "no clear arc delay in $file"
    }
    set worst 0.0
    foreach {match delay} $delays {
        set worst [expr {max($worst, $delay)}]
    }
    return $worst
}

# The timer stops at the synchronizer's clear pin, so each output's delay is
# summed from three parts: the reset pin to the clear pin of the last stage,
# the clear arc of that stage, and its output to the port.
set failed 0
set summary [open $out/summary.txt w]
foreach {reset sync port} {rst_core_n u_hist_reset_sync hist_ready rst_core_n u_out_reset_sync out_valid
                           rst_cfg_n u_cfg_reset_sync cfg_ack} {
    set stage {}
    foreach cell [get_cells -quiet "$sync.stage2*"] {
        if {[string match "DFF*" [get_property $cell ref_name]]} {
            lappend stage [get_full_name $cell]
        }
    }
    if {[llength $stage] != 1} {
        refuse "no single last stage of $sync"
    }
    set stage [lindex $stage 0]
    set clear [get_pins -quiet $stage/RESETN]
    set stage_out [get_pins -quiet $stage/QN]
    if {$clear eq "" || $stage_out eq ""} {
        refuse "$stage has no RESETN or QN pin"
    }

    report_checks -from [get_ports $reset] -to $clear -format full -digits 1 > $out/$port.to_clear.rpt
    set to_clear [report_value $out/$port.to_clear.rpt {data arrival time} 0]

    report_dcalc -from $clear -to $stage_out -digits 1 > $out/$port.clear_arc.rpt
    set arc [clear_delay $out/$port.clear_arc.rpt]

    report_checks -from $stage -to [get_ports $port] -format full -digits 1 > $out/$port.to_port.rpt
    set stage_time [report_value $out/$port.to_port.rpt "[string map {$ \\$} $stage]/QN" 1]
    set port_time [report_value $out/$port.to_port.rpt "$port \\(out\\)" 1]
    set to_port [expr {$port_time - $stage_time}]

    set total [expr {$to_clear + $arc + $to_port}]
    set bound [dict get $bounds $reset]
    set verdict [expr {$total <= $bound ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        set failed 1
    }
    set line [format "%s: %s fall to %s %.1f ps (pin to clear %.1f, clear arc %.1f, stage to port %.1f), bound %.0f ps, %s" \
        $label $reset $port $total $to_clear $arc $to_port $bound $verdict]
    puts $line
    puts $summary $line
}
close $summary
if {$failed} {
    puts "$label: FAIL"
    exit 1
}
puts "$label: pass"
