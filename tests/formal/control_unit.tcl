# ==========================================================================
# control_unit.tcl
# Control unit models of the original and a mutated crossing
# ==========================================================================

set out_dir     $::env(FORMAL_OUT)
set gate_cdc    $::env(FORMAL_GATE_CDC)
set hready_rule $::env(FORMAL_HREADY_RULE)
set use_lemma   $::env(FORMAL_USE_LEMMA)
set narrow      $::env(FORMAL_NARROW)
set source_dir  [file dirname [info script]]

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

set package rtl/awc_pkg.sv
set modules {}
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne $package && $file ne "rtl/awc_cdc.sv"} {
    lappend modules $file
  }
}

# The macros are read only to resolve their instances, which are cut away.
set models [concat [lsort [glob tb/cells/*.sv]] [lsort [glob tb/macros/*.sv]]]
set blackboxes {}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64} {
  lappend blackboxes --blackboxed-module $macro
}

# Signals from the cut-away logic into the control unit. They become free
# inputs shared by both copies.
set cut_inputs {
  w:x_rdata
  w:chan_conflict
  w:chan_underrun
  w:conflict_count
  w:g_channel*.u_channel.u_sequencer.armed_ready
  w:g_channel*.u_channel.u_sequencer.final_load
}

# --------------------------------------------------------------------------
# Control unit of one copy
# --------------------------------------------------------------------------

# The control unit is the input cone of the AHB outputs and of the lemma's
# signals, which stops at the cut inputs. Every other cell belongs to the
# cut-away logic.
proc read_control {cdc} {
  global package modules models blackboxes cut_inputs
  yosys design -reset
  yosys read_slang $package {*}$modules $cdc {*}$models {*}$blackboxes --top lysekil_awc
  yosys hierarchy -top lysekil_awc
  yosys expose -input {*}$cut_inputs

  yosys add -output check_finish 1
  yosys connect -set check_finish u_cdc.finish
  yosys add -output check_channel 2
  yosys connect -set check_channel u_cdc.command_channel_q
  yosys add -output check_error 4
  yosys connect -set check_error u_cdc.c_error

  yosys select -set control o:ahb_h* o:irq o:scan_out o:check_* %u %u %u %ci*
  yosys select -set rest c:* @control %d
}

# The cut-away logic must leave no cell behind, which would mean that a cut
# input had failed to separate it.
proc build_unit {cdc name} {
  read_control $cdc
  yosys delete @rest
  yosys delete -port o:dac*_data o:load_ready
  yosys opt_clean
  yosys check -assert
  yosys select -assert-none c:*u_window* c:*u_fir* c:*u_gain* c:*u_crossbar* c:*u_bank_array* \
    c:*u_loader* c:*u_clock_gate* c:*g_queue* c:*fetch_queue*
  yosys rename -top $name
  yosys design -save $name
}

# The power-on reset is simulated with both clocks running and test_mode
# low, and its end state becomes the initial state. Flops without a reset
# stay unknown, which leaves them free.
proc power_on {top} {
  yosys hierarchy -top $top
  yosys flatten
  yosys opt_clean
  yosys chformal -lower
  yosys sim -clock clk_core -clock clk_fabric -resetn rst_core_n -resetn rst_fabric_n \
    -resetn test_mode -rstlen 10 -n 10 -w $top
  yosys setundef -undriven -anyseq
  yosys check -assert
  yosys stat
}

file mkdir $out_dir

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

build_unit rtl/awc_cdc.sv awc_control_gold
build_unit $gate_cdc awc_control_gate

# --------------------------------------------------------------------------
# Lemma model of the original unit
# --------------------------------------------------------------------------

yosys design -reset
yosys design -copy-from awc_control_gold -as awc_control_gold awc_control_gold
yosys read_slang $source_dir/survivor_env.sv $source_dir/survivor_lemma.sv --top survivor_lemma
power_on survivor_lemma
yosys write_rtlil $out_dir/lemma.il

# --------------------------------------------------------------------------
# Miter model
# --------------------------------------------------------------------------

yosys design -reset
yosys design -copy-from awc_control_gold -as awc_control_gold awc_control_gold
yosys design -copy-from awc_control_gate -as awc_control_gate awc_control_gate
yosys miter -equiv -make_outputs awc_control_gold awc_control_gate awc_control_miter
yosys read_slang -G HREADY_RULE=$hready_rule -G USE_LEMMA=$use_lemma -G NARROW=$narrow \
  $source_dir/survivor_env.sv $source_dir/survivor_check.sv --top survivor_check
power_on survivor_check
yosys write_rtlil $out_dir/miter_open.il
