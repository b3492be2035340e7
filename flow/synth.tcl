# ----------------------------------------------------------------------
# synth.tcl    Yosys synthesis of one level to ASAP7 cells
# ----------------------------------------------------------------------

yosys -import

set design     $::env(DESIGN)
set out_dir    $::env(OUT_DIR)
set threads    $::env(THREADS)
set rtl_files  $::env(RTL_FILES)
set parameters [expr {[info exists ::env(PARAMS)] ? $::env(PARAMS) : ""}]
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
file mkdir $out_dir/reports

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# RVT comes first: flops, tie cells and buffers are taken from it
set flavors {RVT LVT SLVT}
set logic_libs {}
foreach flavor $flavors {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $flavor]
    }
}
set flop_lib  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

foreach lib [concat $logic_libs $macro_libs] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# Cells kept out of mapping. DFFHQx4 has no scan twin, and the other
# flops would need their own swap rules, so only DFFHQNx1 is left.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
              DFFL* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------

set slang_args [list --top $design -j $threads --ignore-assertions]
set synth_args [list -top $design -flatten]

# KEEP_HIERARCHY=1 keeps every instance as a module of its own, for cell
# counts by unit. The flow's netlist is flat.
if {[info exists ::env(KEEP_HIERARCHY)] && $::env(KEEP_HIERARCHY) eq "1"} {
    lappend slang_args --keep-hierarchy
    set synth_args [list -top $design]
}
foreach parameter $parameters {
    lappend slang_args -G $parameter
}
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

# Carry chains are mapped to Kogge-Stone. Booth encoding is left out: it
# gave deeper product trees after ABC than the plain array.
synth {*}$synth_args -noabc -run :fine -extra-map +/choices/kogge-stone.v
synth {*}$synth_args -noabc -run fine: -extra-map +/choices/kogge-stone.v
opt -purge

# ----------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------

# Registers are named after their RTL signal, so that equivalence and
# the scan chains can find them.
splitnets
yosys rename -wire -suffix _reg t:\$_*FF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

# ABC sees SLVT cells at 1.5 times their area, so that it takes them only
# where they buy delay. Run-time copies carry the scaled areas.
file mkdir $out_dir/abc_libs
set liberty_args {}
foreach lib $logic_libs {
    if {![string match *_SLVT_* $lib] || [string match *_SEQ_* $lib]} {
        lappend liberty_args -liberty $lib
        continue
    }
    set file [open $lib rb]
    set text [zlib gunzip [read $file]]
    close $file
    set scaled {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*area\s*:\s*)([0-9.]+)(.*)$} $line -> head area tail]} {
            set line $head[format %.6f [expr {1.5 * $area}]]$tail
        }
        lappend scaled $line
    }
    set copy $out_dir/abc_libs/[file rootname [file tail $lib]]
    set file [open $copy w]
    puts -nonewline $file [join $scaled \n]
    close $file
    lappend liberty_args -liberty $copy
}

# Map for delay: one round of restructuring between two mappings, then
# buffering and sizing. More rounds gave slower and larger logic.
set abc_script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;"
append abc_script "buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# ----------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------

# Black boxes are written without parameters, which OpenSTA can't read.
foreach module $blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        lappend names $name
    }
    set unset_args {}
    foreach name [lsort -unique $names] {
        lappend unset_args -unset $name
    }
    setparam {*}$unset_args t:$module
}

check -assert -mapped
write_verilog -noexpr -nohex -nodec $out_dir/1_synth.v

set stat_args {}
foreach lib [concat $logic_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $out_dir/reports/1_synth_stat.txt stat {*}$stat_args

# Cell count by threshold flavor
proc count_cells {pattern} {
    return [lindex [tee -q -s result.string select -count $pattern] 0]
}
set total   [count_cells t:*_ASAP7_75t_*]
set macros  [count_cells t:fakeram*]
set flops   [count_cells t:DFFHQN*]
set gates   [count_cells t:ICG*]
set summary [open $out_dir/reports/1_synth_cells.txt w]
puts $summary [format "%-22s %s" design $design]
puts $summary [format "%-22s %s" parameters [expr {$parameters eq "" ? "default" : $parameters}]]
puts $summary [format "%-22s %d" cells [expr {$total + $macros}]]
puts $summary [format "%-22s %d" standard_cells $total]
puts $summary [format "%-22s %d" flip_flops $flops]
puts $summary [format "%-22s %d" clock_gates $gates]
puts $summary [format "%-22s %d" sram_macros $macros]
foreach {flavor suffix} {RVT R LVT L SLVT SL} {
    set count [count_cells t:*_ASAP7_75t_$suffix]
    set share [expr {$total ? 100.0 * $count / $total : 0.0}]
    puts $summary [format "%-22s %d (%.1f%%)" [string tolower $flavor]_cells $count $share]
}
close $summary
