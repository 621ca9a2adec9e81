# Synthesis at SS: flops and clock gates in RVT, logic in LVT, RVT and SLVT
yosys -import

set top $::env(DESIGN)
set kit $::env(KIT_DIR)
set out $::env(BUILD_DIR)
file mkdir $out/reports

set flop_lib $kit/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT RVT SLVT} {
  lappend logic_libs {*}[lsort [glob $kit/lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_*.lib]]
}

# Every macro that the kit view still holds
set macro_libs [lsort [glob $kit/lib/fake*.lib]]

# Cells as black boxes
foreach lib [list $flop_lib {*}$logic_libs {*}$macro_libs] {
  read_liberty -lib $lib
}

# RTL
# UNITS=1 keeps each unit a module of its own, for the cell counts by unit in the plan
set units [expr {[info exists ::env(UNITS)] && $::env(UNITS)}]
read_slang --top $top --ignore-assertions {*}[expr {$units ? "--keep-hierarchy" : ""}] {*}$::env(RTL_FILES)
hierarchy -check -top $top
if {$units} {
  foreach unit {lsu_dispatch* lsu_issue_queue* lsu_load_queue* lsu_predictor* lsu_pred_copy* lsu_pred_train*
                lsu_reg_port* lsu_regs* lsu_sync* lsu_reset_sync*} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# Registers as written
# Every array word gets its own flops, because memory_share would pack the words of an array into
# one wide word named after the first (the flop named hit_q[0][5] held hit_q[1][5]). Flops are also
# kept from merging until they are mapped, because a merged flop leaves the other register without
# a partner in the comparison with the RTL (free_q[4:0] went into iq_free).
yosys proc
memory -nowiden
setattr -set keep 1 {t:$*dff*}

# Generic synthesis
# The Kogge-Stone map gives fast adders. ABC runs once, on the kit's cells, further down.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Flops keep the names of their registers, which eases equivalence
splitnets
yosys rename -wire t:*DFF*

# Flops
# Only DFFHQN has a scan twin (SDFH), so DFFHQx4 and the other scan-less flops are kept out.
# The reset synchronisers' asynchronous-clear flops map to DFFASRHQNx1, which has none.
set flop_dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*}
set dont_use_args {}
foreach pattern $flop_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
setattr -unset keep t:DFF*
opt

# Logic
# The platform bars the weakest sizes (*xp*, *x1p*) for congestion, and we keep that.
set logic_dont_use {*xp*_ASAP7_* *x1p*_ASAP7_* SDF* ICG* DFF* DHL* DLL*}
set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach pattern $logic_dont_use {
  lappend abc_args -dont_use $pattern
}
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file
setundef -zero

# One mapping round with sizing. Two more rounds of &syn2 and &synch2 took 25 minutes in place of 9,
# with 9% more cells, and gained only 11 ps before placement.
abc -D 1250 -constr $constraints {*}$abc_args \
  -script "+&get,-n;&st;&dch;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"

# Ties and feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Reports
set stat_args {}
foreach lib [list $flop_lib {*}$logic_libs {*}$macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
tee -o $out/reports/synth_check.txt check

# Flavours and kinds, for the SLVT share and the scan count
set file [open $out/reports/synth_cells.txt w]
set total [lindex [tee -q -s result.string select -count t:*] 0]
puts $file "cells $total"
foreach {kind pattern} {rvt t:*_ASAP7_75t_R lvt t:*_ASAP7_75t_L slvt t:*_ASAP7_75t_SL
    flops t:DFFHQN* asynchronous_flops t:DFFASRHQN* clock_gates t:ICG* macros t:fakeram7_256x32} {
  set count [lindex [tee -q -s result.string select -count $pattern] 0]
  puts $file [format "%s %d %.1f%%" $kind $count [expr {100.0 * $count / $total}]]
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
