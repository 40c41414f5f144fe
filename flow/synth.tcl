# ==========================================================================
# synth.tcl  Yosys synthesis of one level to ASAP7
# ==========================================================================

yosys -import

set level     $::env(LEVEL)
set out       $::env(LEVEL_DIR)
set kit       $::env(KIT_DIR)
set rtl_files $::env(RTL_FILES)
set blocks    [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]

# ==========================================================================
# Read
# ==========================================================================

# Kit cells and macros that the RTL instantiates stay as black boxes.
set cell_libraries [glob $kit/*_RVT_SS.lib]
foreach library $cell_libraries {
    read_liberty -lib $library
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty -lib $kit/$macro.lib
}

# Hardened partitions are kept as black boxes with their ports alone.
set slang_options [list --top $level]
foreach block $blocks {
    lappend slang_options --blackboxed-module $block
}
read_slang {*}$slang_options {*}$rtl_files

# The black-box import gives each block instance its generate variables as
# parameters, which the layout tools' netlist reader refuses.
foreach block $blocks {
    tee -q -o $out/blackbox_cells.il dump t:$block
    set dump [open $out/blackbox_cells.il]
    set text [read $dump]
    close $dump
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
        setparam -unset $name t:$block
    }
}
hierarchy -check -top $level

# ==========================================================================
# Generic synthesis
# ==========================================================================

synth -top $level -flatten -noabc -run :fine
synth -top $level -flatten -noabc -run fine:check
chformal -remove
opt -purge

# Flops take the name of the register that they hold, so that equivalence
# points and scan chains read like the RTL.
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean

# ==========================================================================
# Mapping
# ==========================================================================

# DFFHQx4 is the only flop with Q and has no scan twin, so flops map to the
# DFFHQN family, which the floorplan stage swaps to SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDF* ICG* DHL* DLL*}
set dont_use_options {}
foreach pattern $dont_use {
    lappend dont_use_options -dont_use $pattern
}

dfflegalize -cell \$_DFF_P_ 01
dfflibmap -liberty $kit/asap7sc7p5t_SEQ_RVT_SS.lib {*}$dont_use_options
opt

setundef -zero

set liberty_options {}
foreach library $cell_libraries {
    lappend liberty_options -liberty $library
}
abc -D 1000 {*}$liberty_options {*}$dont_use_options
opt_clean -purge

splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# ==========================================================================
# Results
# ==========================================================================

tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_options -liberty $kit/fakeram_256x128.lib -liberty $kit/fakeram7_256x32.lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
