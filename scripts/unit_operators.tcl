# Cells and area of ceq_top by unit and operator kind, each group synthesized apart
yosys -import

# Settings
set rtlil $::env(CEQ_UNIT_RTLIL)
set work $::env(CEQ_UNIT_WORK)
set flow_scripts $::env(FLOW_HOME)/scripts
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set clock_period $::env(ABC_CLOCK_PERIOD_IN_PS)
set min_buffer $::env(MIN_BUF_CELL_AND_PORTS)
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Units by instance name, as in the unit size table. Cells of the top level belong to frame control.
set unit_instances {
  lane         {u_lane_*}
  band         {u_band}
  correlator   {u_hdr_corr}
  interpolator {u_interp}
  registers    {u_axil_regs}
  frame        {u_frame_ctrl u_rx_writer u_reset_sync_* u_tap_skid}
  output       {u_out u_symbol_skid}
}
set units [dict keys $unit_instances]

# Register roles by the name of the register's own wire after flattening. The first matching pattern of the
# register's unit decides, and a register that matches none stops the run.
set register_roles {
  lane buffering {
    u_lane_*.rx_read_q* u_lane_*.weight_read_q* u_lane_*.g_read* u_lane_*.*_read_done*
    u_lane_*.slot_valid* u_lane_*.slot_position* u_lane_*.entry_valid* u_lane_*.entry_carrier*
    u_lane_*.entry_address u_lane_*.window_address* u_lane_*.address_* u_lane_*.stage*
    u_lane_*.write_back u_lane_*.write_back_address u_lane_*.symbol_valid u_lane_*.symbol_last
  }
  lane state {
    u_lane_*.pass_issuing u_lane_*.phase u_lane_*.slot u_lane_*.output_pass u_lane_*.early_pass
    u_lane_*.buffer u_lane_*.modulation_q u_lane_*.level_q u_lane_*.write_back_skipped
    u_lane_*.rx_select* u_lane_*.rx_write??? u_lane_*.rx_address* u_lane_*.rx_full_mask*
    u_lane_*.weight_select u_lane_*.weight_ram_write u_lane_*.weight_ram_address u_lane_*.weight_ram_kind
    u_lane_*.loop_decision* u_lane_*.edge_snapshot u_lane_*.edge_slope* u_lane_*.edge_decision_out
  }
  lane pipeline {
    u_lane_*.entry_* u_lane_*.held_product_imag u_lane_*.window_* u_lane_*.edge_decision_q
    u_lane_*.y_* u_lane_*.weight_? u_lane_*.state_* u_lane_*.back_* u_lane_*.sum_y_real u_lane_*.weight_sum
    u_lane_*.product_?_q u_lane_*.first_? u_lane_*.k1_q u_lane_*.k3_*_q u_lane_*.wy_* u_lane_*.multiple_*
    u_lane_*.leak_real u_lane_*.leak_imag u_lane_*.*_by_leak_* u_lane_*.level_state
    u_lane_*.h_real u_lane_*.h_imag u_lane_*.h_threshold* u_lane_*.write_back_decision
    u_lane_*.symbol_data u_lane_*.symbol_csi u_lane_*.rx_write_data* u_lane_*.weight_ram_data
  }
  band buffering {
    u_band.valid* u_band.kind* u_band.carrier* u_band.zero_*
    u_band.weight_write u_band.weight_kind u_band.weight_carrier
  }
  band pipeline {
    u_band.operand_* u_band.square_* u_band.power* u_band.denominator* u_band.leading_zeros u_band.normal_*
    u_band.zeros_* u_band.multiplier u_band.reciprocal_w0 u_band.real_* u_band.imag_* u_band.state_part*
    u_band.channel_state u_band.shift_* u_band.weight_data
    u_band.u_recip.divisor_stage* u_band.u_recip.divisor_triple* u_band.u_recip.partial* u_band.u_recip.remainder*
    u_band.u_recip.quotient
  }
  correlator buffering {
    u_hdr_corr.read_valid u_hdr_corr.read_first u_hdr_corr.read_last u_hdr_corr.read_round
    u_hdr_corr.accumulate_* u_hdr_corr.window_value
  }
  correlator state {
    u_hdr_corr.sample_count u_hdr_corr.window_intact u_hdr_corr.busy u_hdr_corr.issuing u_hdr_corr.step
    u_hdr_corr.round u_hdr_corr.read_address u_hdr_corr.chips_held u_hdr_corr.acc_* u_hdr_corr.writing_out
    u_hdr_corr.out_index u_hdr_corr.out_round u_hdr_corr.head_* u_hdr_corr.sof_*
    u_hdr_corr.tap_ram u_hdr_corr.tap_address u_hdr_corr.tap_write
  }
  correlator pipeline {
    u_hdr_corr.tap_value
  }
  interpolator buffering {
    u_interp.read_* u_interp.square_* u_interp.power_valid u_interp.power_phase u_interp.power_kind
    u_interp.power_last u_interp.compare_* u_interp.keep_valid u_interp.keep_phase u_interp.keep_kind
    u_interp.keep_last u_interp.tap_a u_interp.tap_b u_interp.tap_valid u_interp.tap_kind u_interp.tap_last
  }
  interpolator state {
    u_interp.head_count u_interp.slot_* u_interp.newest_writing u_interp.chain_open u_interp.active
    u_interp.interp_request u_interp.issuing u_interp.issue_* u_interp.tap_block_done
  }
  interpolator pipeline {
    u_interp.held_? u_interp.square u_interp.power_? u_interp.keep_? u_interp.tap_data
  }
  registers buffering {
    u_axil_regs.write_data u_axil_regs.write_strobe u_axil_regs.s_axi_rdata
  }
  registers state {
    u_axil_regs.active_* u_axil_regs.level u_axil_regs.modulation u_axil_regs.noise_var u_axil_regs.threshold
    u_axil_regs.weight_shift u_axil_regs.read_address* u_axil_regs.write_address* u_axil_regs.write_data_held
    u_axil_regs.s_axi_*ready u_axil_regs.s_axi_*valid u_axil_regs.status_clear
  }
  frame buffering {
    u_frame_ctrl.queue_word* u_frame_ctrl.tap_queue* u_frame_ctrl.output_queue*
    u_tap_skid.out_valid u_tap_skid.out_data u_tap_skid.skid_valid u_tap_skid.skid_data
    u_frame_ctrl.body_valid u_frame_ctrl.body_buffer u_frame_ctrl.body_carrier
    u_frame_ctrl.response_valid u_frame_ctrl.response_kind u_frame_ctrl.response_carrier
    u_rx_writer.lane_write u_rx_writer.lane_buffer u_rx_writer.lane_address
    sample_valid sample_sof dft_word_valid dft_word_kind dft_word_last
  }
  frame pipeline {
    u_frame_ctrl.body_data u_frame_ctrl.response_data u_rx_writer.lane_data sample_i sample_q dft_word_data
  }
  frame state {
    u_frame_ctrl.action u_frame_ctrl.block_* u_frame_ctrl.body_dropped u_frame_ctrl.buffer_state*
    u_frame_ctrl.copy_* u_frame_ctrl.dft_kind u_frame_ctrl.dft_long u_frame_ctrl.dft_ready u_frame_ctrl.dft_short
    u_frame_ctrl.expect_half u_frame_ctrl.in_block u_frame_ctrl.interp_copy u_frame_ctrl.interp_grant
    u_frame_ctrl.newest_buffer u_frame_ctrl.output_count u_frame_ctrl.output_push u_frame_ctrl.paired_*
    u_frame_ctrl.partner_paired u_frame_ctrl.pass_* u_frame_ctrl.passes_done u_frame_ctrl.queue_count
    u_frame_ctrl.queue_read u_frame_ctrl.queue_write u_frame_ctrl.response_dropped u_frame_ctrl.sequence_state
    u_frame_ctrl.skipping u_frame_ctrl.start_passes u_frame_ctrl.tap_count u_frame_ctrl.timer
    u_frame_ctrl.word_count u_reset_sync_*.first_stage u_reset_sync_*.second_stage
    sync_ready status_* body_count symbol_last_accepted
  }
  output buffering {
    u_out.queue_word* u_symbol_skid.out_valid u_symbol_skid.out_data u_symbol_skid.skid_valid
    u_symbol_skid.skid_data
  }
  output state {
    u_out.read_pointer u_out.write_pointer u_out.queued u_out.in_flight u_out.symbol_space
  }
}
set roles {pipeline state buffering}

# Operator kinds of coarse cells. Multipliers are marked before Booth and alumacc, so that their partial
# products, compressors and final adders stay with them.
set kinds {multiplier adder mux other}
set adder_types {$add $sub $alu $neg $lt $le $gt $ge $eq $ne $eqx $nex $fa $lcu $macc $macc_v2}
set mux_types {$mux $pmux $bmux $bwmux $shl $shr $sshl $sshr $shift $shiftx $demux $mem_v2}
set shifter_types {$shl $shr $sshl $sshr $shift $shiftx}

proc types {module names} {
  set selection {}
  foreach name $names {
    lappend selection $module/t:$name
    if {[llength $selection] > 1} {
      lappend selection %u
    }
  }
  return $selection
}

proc listed {args} {
  set text [string trim [tee -q -s result.string select -list {*}$args]]
  if {$text eq ""} {
    return {}
  }
  return [split $text \n]
}

proc count {args} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$args] -> number
  return $number
}

# Selection pattern of one cell of ceq_top
proc cell_pattern {cell} {
  return "ceq_top/c:[string map {\\ ? [ ? ] ? * ?} [regsub {^ceq_top/} $cell {}]]"
}

set flops [types ceq_top {$*dff* $*latch* $ff}]
set untagged {ceq_top/c:* ceq_top/a:ceq_unit %d}

# Cells created by a pass over the whole module take the unit of the cells they drive, else of the cells that
# drive them
proc tag_new {} {
  global units untagged
  foreach direction {%ci2 %co2} {
    while {[count {*}$untagged] > 0} {
      set before [count {*}$untagged]
      foreach unit $units {
        setattr -set ceq_unit "\"$unit\"" ceq_top/a:ceq_unit=$unit $direction {*}$untagged %i
      }
      if {[count {*}$untagged] == $before} {
        break
      }
    }
  }
  set orphans [listed {*}$untagged]
  if {$orphans ne {}} {
    error "cells without a unit: [lrange $orphans 0 4]"
  }
}

# A pass run on each unit's cells in turn, so that what it creates belongs to the unit. Passes that fold
# constants are repeated until the design stops changing, because one unit's folding can open another's.
proc each_unit {repeat args} {
  global units untagged
  set before -1
  while {1} {
    foreach unit $units {
      {*}$args ceq_top/a:ceq_unit=$unit
      setattr -set ceq_unit "\"$unit\"" {*}$untagged
    }
    opt_clean
    set after [count ceq_top/c:*]
    if {!$repeat || $after == $before} {
      break
    }
    set before $after
  }
}

# The same for each (unit, kind) group
proc each_group {repeat args} {
  global units kinds untagged
  set before -1
  while {1} {
    foreach unit $units {
      foreach kind $kinds {
        set selection [list ceq_top/a:ceq_unit=$unit ceq_top/a:ceq_kind=$kind %i]
        if {[count {*}$selection] == 0} {
          continue
        }
        {*}$args {*}$selection
        setattr -set ceq_kind "\"$kind\"" {*}$untagged
        setattr -set ceq_unit "\"$unit\"" {*}$untagged
      }
    }
    opt_clean
    set after [count ceq_top/c:*]
    if {!$repeat || $after == $before} {
      break
    }
    set before $after
  }
}

# Sizes of a unit's operators of the given types, with a flag for each constant operand
proc operator_sizes {channel unit names} {
  foreach type $names {
    foreach cell [listed ceq_top/t:$type ceq_top/a:ceq_unit=$unit %i] {
      set name [regsub {^ceq_top/} $cell {}]
      set fields [list $unit [string trimleft $type \$]]
      foreach parameter {A_WIDTH B_WIDTH Y_WIDTH A_SIGNED B_SIGNED} {
        lappend fields [rtlil::get_param -uint ceq_top $name $parameter]
      }
      foreach port {A B} {
        lappend fields [expr {[count [cell_pattern $cell] %ci1:+\[$port\] ceq_top/w:* %i] == 0}]
      }
      puts $channel [join $fields \t]
    }
  }
}

set started [clock seconds]

# Flat coarse synthesis, as the flow's synth -flatten -run :fine. Every cell keeps the unit of its
# hierarchical name from here on, and later its operator kind.
read_rtlil $rtlil
hierarchy -check -top ceq_top
yosys proc
flatten

dict for {unit instances} $unit_instances {
  set selection {}
  foreach instance $instances {
    lappend selection ceq_top/c:$instance.* ceq_top/c:\$flatten?$instance.*
  }
  setattr -set ceq_unit "\"$unit\"" {*}$selection
}
setattr -set ceq_unit "\"frame\"" {*}$untagged

# Register roles
foreach {unit role patterns} $register_roles {
  foreach pattern $patterns {
    setattr -set ceq_role "\"$role\"" ceq_top/w:$pattern %ci1:+\[Q\] {*}$flops %i \
      ceq_top/a:ceq_unit=$unit %i ceq_top/a:ceq_role %d
  }
}
set strays [listed {*}$flops ceq_top/a:ceq_role %d %co1:+\[Q\] ceq_top/w:* %i]
if {$strays ne {}} {
  set names [lsort -unique [lmap wire $strays {regsub {^ceq_top/} $wire {}}]]
  error "registers that match no role pattern of their unit: [join $names {, }]"
}

# The early passes run on the whole design, as in the flow
opt_expr
tag_new
opt_clean
opt -nodffe -nosdff
tag_new
opt
tag_new
wreduce
peepopt
tag_new
opt_clean

# Booth and alumacc by unit, and by multiplier or not
set operators [open $work/operators.tsv w]
foreach unit $units {
  operator_sizes $operators $unit {$mul}
}
setattr -set ceq_kind "\"multiplier\"" ceq_top/t:\$mul
foreach unit $units {
  booth ceq_top/a:ceq_unit=$unit
  setattr -set ceq_kind "\"multiplier\"" {*}$untagged
  setattr -set ceq_unit "\"$unit\"" {*}$untagged
}
foreach unit $units {
  alumacc ceq_top/a:ceq_unit=$unit ceq_top/a:ceq_kind=multiplier %i
  setattr -set ceq_kind "\"multiplier\"" {*}$untagged
  setattr -set ceq_unit "\"$unit\"" {*}$untagged
  alumacc ceq_top/a:ceq_unit=$unit
  setattr -set ceq_unit "\"$unit\"" {*}$untagged
}
each_unit 0 share
each_unit 1 opt
each_unit 0 memory -nomap
opt_clean
puts "Coarse cells: [count ceq_top/c:*] after [expr {[clock seconds] - $started}] s"

foreach unit $units {
  operator_sizes $operators $unit $shifter_types
}
close $operators

# Kinds. A flop goes with the logic at its data input, so that its load enable and reset merge with that logic
# as in the flat synthesis. Flops are counted by the role of their register.
set strays [listed {*}$flops ceq_top/a:ceq_role %d]
if {$strays ne {}} {
  error "registers without a role after the coarse passes: [lrange $strays 0 4]"
}
delete ceq_top/t:\$scopeinfo
setattr -set ceq_kind "\"adder\"" {*}[types ceq_top $adder_types] ceq_top/a:ceq_kind %d
setattr -set ceq_kind "\"mux\"" {*}[types ceq_top $mux_types] ceq_top/a:ceq_kind %d
setattr -set ceq_kind "\"other\"" ceq_top/c:* ceq_top/t:RM_IHPSG13_* %d {*}$flops %d ceq_top/a:ceq_kind %d
foreach unit $units {
  foreach kind $kinds {
    setattr -set ceq_kind "\"$kind\"" ceq_top/a:ceq_unit=$unit ceq_top/a:ceq_kind=$kind %i %co1 %co1:+\[D\] \
      {*}$flops %i ceq_top/a:ceq_unit=$unit %i ceq_top/a:ceq_kind %d
  }
}
setattr -set ceq_kind "\"other\"" {*}$flops ceq_top/a:ceq_kind %d

# The word-level part of the flow's fine step, group by group
each_group 1 opt -fast -full
memory_map
opt_clean
each_group 1 opt -full
set strays [listed ceq_top/c:* ceq_top/t:RM_IHPSG13_* %d ceq_top/a:ceq_kind %d]
if {$strays ne {}} {
  error "cells without a kind: [lrange $strays 0 4]"
}

# One module per group, so no optimization crosses a group boundary from here on. Submod makes ports of whole
# wires and leaves a group's input undriven where it comes through an alias of a top-level port, so wires are
# first split where their bits have different drivers and every alias becomes a kit buffer of the top level,
# which the cleanup inside submod cannot take out again.
read_liberty -lib -nooverwrite {*}$::env(LIB_FILES)
splitnets -driver
insbuf -buf {*}$min_buffer ceq_top
set groups [open $work/groups.tsv w]
foreach unit $units {
  foreach kind $kinds {
    set selection [list ceq_top/a:ceq_unit=$unit ceq_top/a:ceq_kind=$kind %i]
    set cells [count {*}$selection]
    if {$cells > 0} {
      setattr -set submod "\"ops_${unit}_$kind\"" {*}$selection
      puts $groups [join [list ceq_top_ops_${unit}_$kind $unit $kind $cells] \t]
    }
  }
}
close $groups
submod
check -assert
puts "Groups split after [expr {[clock seconds] - $started}] s"

# The flow's remaining synthesis and mapping, now module by module
techmap
opt -fast
hierarchy -check
check
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge
techmap -map $platform_dir/cells_latch.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# The platform's ABC driver and load, and its tie cells
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $flow_scripts/abc_area.script {*}$lib_args {*}$dont_use_args -constr $work/abc.constr -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf {*}$min_buffer
check -assert -mapped

# Counts
tee -q -o $work/groups.json stat -json {*}$lib_args
set strays [listed */t:sg13g2_*df* */a:ceq_role %d]
if {$strays ne {}} {
  error "flops without a role after mapping: [lrange $strays 0 4]"
}
foreach unit $units {
  foreach role $roles {
    tee -q -o $work/flops_${unit}_$role.json stat -json {*}$lib_args */a:ceq_unit=$unit */a:ceq_role=$role %i
  }
}
puts "Groups mapped after [expr {[clock seconds] - $started}] s"
