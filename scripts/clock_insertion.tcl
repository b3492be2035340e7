# ----------------------------------------------------------------------
# clock_insertion.tcl    clk insertion through both levels, one corner
# ----------------------------------------------------------------------

# A fault of the tool or a missing file ends in a FAIL line.
if {![info exists ::clock_insertion_body]} {
    set ::clock_insertion_body 1
    if {[catch {source [info script]} error]} {
        puts "FAIL  clock_insertion: cannot run: $error"
        exit 1
    }
    exit 0
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner       [setting INSERTION_CORNER ss]
set top_netlist  [setting TOP_NETLIST      build/mcs_top/6_final.v]
set top_spef     [setting TOP_SPEF         build/mcs_top/6_final.spef]
set bank_netlist [setting BANK_NETLIST     build/mcs_bank/6_final.v]
set bank_spef    [setting BANK_SPEF        build/mcs_bank/6_final.spef]
set limit        595.0
set banks        {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}
if {$corner ni {ss tt ff}} {
    error "INSERTION_CORNER is $corner, not ss, tt or ff"
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_key [string toupper $corner]
foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor $corner_key]
    }
}
# The SRAM views are typical only and serve every corner.
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $top_netlist
read_verilog $bank_netlist
link_design mcs_top

# The functional SDC gives the clock, the derates and scan_en at 0.
read_sdc constraints/mcs_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $top_spef
foreach bank $banks {
    read_spef -path $bank $bank_spef
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sinks {}
foreach {edge pins} [list rise [all_registers -edge_triggered -clock_pins -rise_clock clk] \
                          fall [all_registers -edge_triggered -clock_pins -fall_clock clk] \
                          rise [get_pins -of_objects $sram_cells -filter "name == clk"]] {
    foreach pin $pins {
        dict set sinks [get_full_name $pin] [list $edge $pin]
    }
}
if {[dict size $sinks] == 0} {
    error "no clock pins of clk found"
}

# Registers that no clock reaches fall out of the lists above.
set other_clock {}
foreach pin [all_registers -edge_triggered -clock_pins -clock pclk] {
    dict set other_clock [get_full_name $pin] 1
}
set stray {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name] && ![dict exists $other_clock $name]} {
        lappend stray $name
    }
}

# An unclocked pin reads empty or infinite.
proc clocked {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set groups {top {} bank {} sram {}}
set unclocked $stray
dict for {name entry} $sinks {
    lassign $entry edge pin
    set late  [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![clocked $late] || ![clocked $early]} {
        lappend unclocked $name
        continue
    }
    set group [expr {[string match "u_bank*/*u_ram/clk" $name] ? "sram" : [string match "u_bank*" $name] ? "bank" : "top"}]
    dict lappend groups $group [list $late $early]
}

proc summary {label entries} {
    set lates  [lmap entry $entries {lindex $entry 0}]
    set earlys [lmap entry $entries {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    set low  [tcl::mathfunc::min {*}$lates]
    set high [tcl::mathfunc::max {*}$lates]
    puts [format "%-6s %-12s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $::corner_key $label [llength $lates] \
              [tcl::mathfunc::min {*}$earlys] $low $mean $high [expr {$high - $low}]]
    return $high
}

puts [format "%-6s %-12s %7s %9s %9s %9s %9s %9s" corner sinks count early_min late_min late_mean late_max spread]
set all {}
foreach group {top bank sram} {
    if {![llength [dict get $groups $group]]} {
        error "no clocked $group sinks"
    }
    summary $group [dict get $groups $group]
    lappend all {*}[dict get $groups $group]
}
set latest [summary all $all]

# The bank pin has no timing node; its arrival is that of the earliest
# load of the bank's clock net inside the bank.
set pin_arrivals {}
foreach bank $banks {
    set arrival ""
    set loads [[sta::find_pin $bank/clk] connected_pin_iterator]
    while {[$loads has_next]} {
        set load [$loads next]
        if {[$load is_load] && [string match $bank/* [get_full_name $load]]} {
            set late [get_property $load arrival_max_rise]
            if {[clocked $late] && ($arrival eq "" || $late < $arrival)} {
                set arrival $late
            }
        }
    }
    $loads finish
    if {$arrival eq ""} {
        lappend unclocked $bank/clk
        continue
    }
    lappend pin_arrivals $arrival
    puts [format "%-6s %-12s %9.1f" $corner_key $bank/clk $arrival]
}
if {[llength $pin_arrivals]} {
    puts [format "%-6s %-12s %9.1f to %.1f" $corner_key "bank pins" \
              [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals]]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $unclocked]} {
    puts "FAIL  clock_insertion $corner_key: [llength $unclocked] clk sinks or bank pins without an arrival: [lrange $unclocked 0 3]"
    exit 1
}
if {$latest > $limit} {
    puts [format "FAIL  clock_insertion %s: latest arrival %.1f ps, over %.0f ps" $corner_key $latest $limit]
    exit 1
}
puts [format "PASS  clock_insertion %s: %d sinks, latest %.1f ps, at most %.0f ps" \
          $corner_key [dict size $sinks] $latest $limit]
