# Whole-card synthesis for LFE5U-85F
yosys -import

set top $::env(TOP)
set out $::env(OUT)
set build_id $::env(BUILD_ID)

set handle [open rtl/files.f r]
set files {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend files $line
    }
}
close $handle

foreach file $files {
    read_verilog -DSYNTHESIS -DBUILD_ID=$build_id $file
}

# A register declared with keep is a deliberate copy. Its flops get the
# attribute too, since opt_merge would otherwise fold copies with the same
# inputs back into one.
hierarchy -top $top
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 w:* %d

synth_ecp5 -top $top -nowidelut -json $out/$top.json
tee -q -o $out/$top.stat.txt stat
check -assert
