yosys -import

proc fail {message} {
    puts "FAIL window_select: $message"
    exit 1
}

if {![info exists ::env(MUTANT)] || ![file readable $::env(MUTANT)]} {
    fail "no mutated source in MUTANT"
}
set work [file dirname $::env(MUTANT)]

# the mutant only changes select logic ahead of the slot registers, so a combinational proof of every
# register input and output, with the registers and clock gates cut, covers it
read_verilog -sv rtl/dms_tap_window.v $::env(MUTANT)
read_verilog -lib -sv rtl/dms_clock_gate.v
hierarchy -check
procs
opt_clean
renames dms_tap_window gold
renames dms_tap_window_mutant gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -q -o $work/status.txt equiv_status
set status [read [open $work/status.txt]]
if {[regexp {and (\d+) are unproven} $status -> unproven] && $unproven > 0} {
    fail "$unproven register inputs or outputs of the mutant differ from rtl/dms_tap_window.v"
}
if {![regexp {Equivalence successfully proven} $status]} {
    fail "equiv_status gave no verdict, see $work"
}
puts "PASS window_select: slot 5 column 3 of dms_tap_window selects the same columns with remaining\[0\] inverted"
