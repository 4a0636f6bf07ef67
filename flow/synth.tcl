# ============================================================================
# synth.tcl
# Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set level $::env(LEVEL)
set out   build/$level

# The ECO revision's copy of the slice is written to a folder of its own
if {[info exists ::env(SYNTH_OUT)]} {
  set out $::env(SYNTH_OUT)
}

source flow/platform.tcl
source flow/settings/$level.tcl

# Units kept apart, for a cell count of each, as elaborated names
if {[info exists ::env(SYNTH_KEEP)]} {
  set keep_modules $::env(SYNTH_KEEP)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set map_libs [corner_libs SS $synth_flavours]
foreach lib [concat [corner_libs SS] [list $sram_lib]] {
  read_liberty -lib $lib
}

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set blackbox_args {}
foreach module $blackbox_modules {
  lappend blackbox_args --blackboxed-module $module
}
read_slang --threads $::env(THREADS) --keep-hierarchy --ignore-assertions --top $level {*}$blackbox_args {*}$::env(RTL)
hierarchy -check -top $level

# A black box instance carries the partition's local parameters from the
# reader, which the netlist must not pass on to the hardened block.
foreach module $blackbox_modules {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $level -flatten -run :fine
synth -top $level -run fine: -noabc
chformal -remove

# A register whose synchronous clear acts only under its enable
# ($_SDFFCE_) is rebuilt by dfflibmap under a new name, since the
# library's flops have neither. At a level that sets unmap_enabled_clears,
# such registers lose the clear here, while their wires still name them,
# and opt is kept from putting it back: at the top,
# u_ahb_regs.u_cdc.done_rdata[3:0] otherwise reached the layout as
# anonymous flops (r44), which the crossing entry for done_rdata missed.
if {[info exists unmap_enabled_clears] && $unmap_enabled_clears} {
  dffunmap -srst-only {t:$_SDFFCE_*}
  renames -wire
  opt -purge -nosdff
} else {
  renames -wire
  opt -purge
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Flops come from the first flavour only, so that the scan stage finds the
# DFFHQN twin of every SDFH cell.
set flop_lib [lsearch -inline $map_libs *SEQ_[dict get $vt_names [lindex $synth_flavours 0]]_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $port_buffer"
puts $handle "set_load 3.9"
close $handle
abc -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

# Synchronizer flops keep their plain flop, because a scan chain must never
# capture a metastable first stage.
set nonscan [tee -q -s result.string select -list a:src=*bre_sync.sv* a:src=*bre_reset_sync.sv* %u]
set handle [open $out/nonscan.txt w]
foreach name [split [string trim $nonscan] "\n"] {
  if {$name ne ""} {
    puts $handle [lindex [split $name /] end]
  }
}
close $handle

tee -q -o $out/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
