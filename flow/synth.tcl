yosys -import
source $::env(FLOW_SETUP)
file mkdir $report_dir

set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }
set synth_args {}
if {$synth_booth} { lappend synth_args -booth }
if {$synth_noabc} { lappend synth_args -noabc }

# LIBRARIES
read_liberty -lib -overwrite $lib_slow
read_liberty -lib -overwrite $sram_lib

# RTL
read_slang --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$rtl_files
hierarchy -check -top $design

# Synchronizer instances, from the elaborated module names (MODULE$TOP.PATH)
set synchronizers [open $build_dir/synchronizers.txt w]
foreach module $synchronizer_modules {
  foreach name [tee -q -s result.string select -list-mod "${module}\$*"] {
    puts $synchronizers [string range $name [string first "\$$design." $name]+[string length "\$$design."] end]
  }
}
close $synchronizers

# The units stay apart until mapping is done, so that equal registers in two
# units are not merged and each unit is counted on its own.
foreach unit $synth_units {
  foreach module [tee -q -s result.string select -list-mod "${unit}\$*"] {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# GENERIC
synth -top $design -flatten -run :fine {*}$synth_args
synth -top $design -run fine:check {*}$synth_args
opt -purge

# Registers take the names of their outputs before mapping, so that the
# netlist keeps the RTL's register names. splitnets adds the new wires in the
# order of their addresses in memory, which changes from run to run, and every
# later pass follows that order. sort puts them in name order, so that one
# commit always gives one netlist.
splitnets
sort
yosys rename -wire {t:*DFF*}

# MAPPING
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
set abc_args [list -liberty $lib_slow -D $abc_delay_ps -constr $build_dir/abc.constr {*}$dont_use_args]
if {$abc_script ne ""} { lappend abc_args -script [file normalize $abc_script] }
abc {*}$abc_args
opt_clean -purge
tee -q -o $report_dir/synth_units.txt stat -liberty $lib_slow -liberty $sram_lib

# FLAT NETLIST
# Mapped cells get public names first, so that flattening prefixes them with
# their unit's instance name as it does the registers.
yosys rename -enumerate
setattr -mod -unset keep_hierarchy
flatten
delete {t:$scopeinfo}
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer A X
splitnets
sort
opt_clean -purge

# REPORTS
tee -o $report_dir/synth_check.txt check -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $lib_slow -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
