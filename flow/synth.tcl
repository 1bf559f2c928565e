# ITM synthesis

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set libraries $::env(LIB_DIR)
set design [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
file mkdir $build/reports

# Sources from the design description
set sources [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join(design.get("inc") or []))
} $design]
lassign [split $sources "\n"] top files includes

# Macros and cells as black boxes, so that wrappers can instantiate them
set macro_libraries {}
foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    lappend macro_libraries $platform/lib/NLDM/$master.lib
    read_liberty -lib $platform/lib/NLDM/$master.lib
}
set cells [lsort [glob $libraries/asap7sc7p5t_*_SS.lib]]
foreach file $cells {
    read_liberty -lib -overwrite $file
}

# Elaboration
set include_options {}
foreach directory $includes {
    lappend include_options -I $directory
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$include_options {*}$files
hierarchy -check -top $top

# Generic synthesis
# Adders stay generic for ABC, since the kit's full-adder cell is slower at
# this period than the gates that ABC builds.
synth -top $top -flatten -noabc
opt -purge

# Registers keep their RTL names, which eases equivalence proofs.
splitnets
yosys rename -wire {t:$_*DFF*} {t:$_*DLATCH*}

# Register mapping
# DFFHQx4 has no scan twin, so registers map to DFFHQN cells, which do.
set dont_use_options {}
set handle [open $libraries/dont_use.txt]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
        lappend dont_use_options -dont_use [lindex [split $line "\t"] 0]
    }
}
close $handle
dfflibmap -liberty $libraries/asap7sc7p5t_SEQ_LVT_SS.lib {*}$dont_use_options
opt

# Logic mapping
# Logic maps to LVT at the pixel period, with ABC's own buffering and sizing.
# This script left about 0.5 ns more slack before placement than ABC's &nf
# mapping. SLVT is left to timing repair, which keeps its share small.
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set liberty_options {}
foreach file [lsearch -all -inline $cells *_LVT_SS.lib] {
    lappend liberty_options -liberty $file
}
set delay_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
setundef -zero
abc -script $delay_script {*}$liberty_options {*}$dont_use_options -constr $constraints -D 952

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Netlist and reports
foreach file $macro_libraries {
    lappend liberty_options -liberty $file
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty_options
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
