yosys -import

set level $::env(LEVEL)
source flow/$level/settings.tcl
set out build/$level
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# cells and macros as black boxes
read_liberty -lib $cell_lib
# the engine's table sram is parsed at the top too, inside the black box
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# elaborate
set slang_args {}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
if {[llength $keep_modules]} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$rtl_files --top $top {*}$slang_args
hierarchy -check -top $top

# simulation assertions and the registers that only they read
chformal -remove

# coarse
# arrays become flip-flops before the coarse passes, which would otherwise widen the delay lines and
# move registers behind their read logic, so that flip-flops lose their RTL names
yosys proc
memory_collect
memory_map
opt_clean

# Flip-flops carry keep until they are mapped, and wreduce runs with -keepdc, so that no register is
# merged with an equal one or narrowed to its sign bit. The sign-off comparison with the RTL finds no
# partner for such a register and fails every register that reads it.
setattr -set keep 1 {t:$*dff*}
synth -top $top -run :coarse
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt
memory -nomap
opt_clean
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module*
}
flatten
opt -purge

# fine
# carry-lookahead adders: the default mapping gives near-ripple chains, about 7 ns for 32 bits at the slow corner
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -run fine:check -noabc
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use_args

# flip-flops that drive nothing go now
setattr -unset keep {t:sg13g2_df*}
opt -purge
abc -D $abc_delay_ps -liberty $cell_lib {*}$dont_use_args
opt_clean -purge

# hardened blocks are instantiated without parameters, as the top's RTL does
foreach module $blackboxes {
  foreach parameter $blackbox_parameters {
    setparam -unset $parameter t:$module
  }
}

# ties and buffers
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
autoname
check -assert
tee -o $out/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
