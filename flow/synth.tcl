# ============================================================================
# synth.tcl
# Yosys synthesis of mie at the slow corner
# ============================================================================

source flow/settings.tcl
yosys -import

set rtl_files  $::env(RTL_FILES)
set netlist    [checkpoint synth v]
set lib_copy   $build_dir/lib
file mkdir $lib_copy $report_dir

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# ABC reads no compressed Liberty, so it gets plain run-time copies
set map_libs {}
set seq_libs {}
foreach vt $vt_mapped {
    foreach source [slow_libs $vt] {
        set target $lib_copy/[file rootname [file tail $source]]
        if {[file extension $source] ne ".gz"} {
            set target $lib_copy/[file tail $source]
        }
        if {![file exists $target] || [file mtime $target] < [file mtime $source]} {
            exec gzip -dcf $source > $target
        }
        if {[string match *_SEQ_* $target]} {
            lappend seq_libs $target
        } else {
            lappend map_libs $target
        }
        read_liberty -lib -overwrite $target
    }
}
foreach lib $macro_libs {
    read_liberty -lib -overwrite $lib
}
set flop_lib [lindex $seq_libs 0]

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

read_slang --keep-hierarchy --ignore-assertions --top $top_module {*}$rtl_files
hierarchy -check -top $top_module

# Arrays become flops here, one word per RTL element, and state machines keep
# their RTL encoding. Yosys would otherwise widen the words, absorb address
# registers into read ports and recode states, and those flops would lose the
# names and indices of the RTL registers that the rtl check pairs them with.
yosys proc
memory -nowiden -nordff

# Keep the large units as modules while mapping, so that the report counts
# them. Wrappers and small units are flattened into their parents.
synth -top $top_module -nofsm -run :fine
foreach box [tee -q -s result.string select -list-mod =A:blackbox] {
    rtlil::set_attr -mod -uint $box gate_cost_equivalent 1
}
keep_hierarchy -min_cost $keep_module_cost
synth -top $top_module -flatten -nofsm -run coarse:fine

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Generic gates only, with no adder cells: the kit's full adder is slower than
# the gates ABC picks for the same sum at this corner.
synth -top $top_module -run fine:check -noabc
opt -purge

# Registers that share a load enable take a kit clock gate in place of their
# hold muxes. The test enable is tied low here and joined to scan_en by the
# scan stage.
clockgate -pos {*}$clock_gate_cell -tie_lo $clock_gate_test_pin -min_net_size $clock_gate_min_flops
opt -purge

# Flops take the name of the register bit they drive, so that later
# equivalence and scan reports match the RTL.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero
set constraint_file $build_dir/synth/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $synth_period_ps

# ----------------------------------------------------------------------------
# Clean-up
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set lib_args {}
foreach lib [concat $map_libs $seq_libs $macro_libs] {
    lappend lib_args -liberty $lib
}
set module_stat [tee -q -o $report_dir/synth_modules.rpt -s result.string stat {*}$lib_args]

# Cells of the kept units take names under their instance once flattened,
# so that the floorplan can find each unit by query.
foreach module [tee -q -s result.string select -list-mod A:keep_hierarchy] {
    yosys rename -enumerate -pattern cell% $module
}
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top $top_module
opt_clean -purge

# The kit's flops have a QN output only, so an RTL name on that net is the
# name of an inverted signal (tag_lookup.columns, for one). Names on these
# nets are hidden, so that every flop is known by its instance name alone.
yosys rename -hide t:DFF* {%co:+[QN]} t:DFF* %d

# Constants are tied once flat, so that a constant output of a kept unit
# needs no buffer, and every load gets a tie cell of its own.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys rename -enumerate -pattern tie% t:TIE*
yosys rename -enumerate -pattern port_buffer% t:BUFx2_ASAP7_75t_L
check -assert -mapped
set flat_stat [tee -q -o $report_dir/synth_stat.rpt -s result.string stat {*}$lib_args]
write_verilog -noattr -noexpr -nohex -nodec $netlist

# summary: totals, Vt share and the kept modules
set cell_count 0
set cell_area 0.0
set flop_count 0
set macro_count 0
array set vt_count {L 0 R 0 SL 0}
foreach line [split $flat_stat "\n"] {
    if {[regexp {^\s+(\d+)\s+([0-9.eE+-]+)\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> count area cell vt]} {
        incr cell_count $count
        set cell_area [expr {$cell_area + $area}]
        incr vt_count($vt) $count
        if {[string match DFF* $cell]} {
            incr flop_count $count
        }
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+(fakeram\S+)$} $line -> count cell]} {
        incr macro_count $count
    }
}

set channel [open $report_dir/synth.rpt w]
puts $channel "Synthesis of $top_module at SS, 0.63 V, 100 C"
puts $channel ""
puts $channel [format "%-22s %s" netlist $netlist]
puts $channel [format "%-22s %d" "standard cells" $cell_count]
puts $channel [format "%-22s %.1f um2" "standard cell area" $cell_area]
puts $channel [format "%-22s %d" flops $flop_count]
puts $channel [format "%-22s %d" macros $macro_count]
foreach {name vt} {LVT L RVT R SLVT SL} {
    puts $channel [format "%-22s %5.1f %%" "$name share" [expr {100.0 * $vt_count($vt) / max(1, $cell_count)}]]
}
puts $channel ""
puts $channel [format "%-44s %8s %12s" instance cells "area (um2)"]
set count ""
foreach line [split $module_stat "\n"] {
    regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count
    if {[regexp {Chip area for module '\\?([^']+)': ([0-9.]+)} $line -> name area]} {
        regsub {^([^$]+)\$[^.]*\.(.*)$} $name {\2 (\1)} name
        puts $channel [format "%-44s %8s %12.1f" $name $count $area]
    }
}
puts $channel ""
puts $channel "Module areas include the macros they hold, at their Liberty area."
close $channel
