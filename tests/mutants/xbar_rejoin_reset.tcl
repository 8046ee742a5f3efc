yosys -import

proc fail {message} {
    puts "FAIL xbar_rejoin_reset: $message"
    exit 1
}

if {![info exists ::env(MUTANT)] || ![file readable $::env(MUTANT)]} {
    fail "no mutated source in MUTANT"
}
set work [file normalize [file dirname $::env(MUTANT)]]

# The reset value of a rejoin frame is read only while its stale flag is set, and the flag is reset to 0 and
# set only by a rejoin, which loads the frame as well. The miter starts both crossbars from the same state,
# which every reset gives them apart from the mutated register, and shows that every output stays equal.
read_verilog -sv rtl/dms_seam_xbar.v $::env(MUTANT)
hierarchy -check
procs
flatten
opt_clean
renames dms_seam_xbar gold
renames dms_seam_xbar_mutant gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init
opt_clean
tee -q -o $work/miter.txt stat
if {![regexp {(\d+) +\$dff} [read [open $work/miter.txt]] -> flops] || $flops < 20} {
    fail "the miter holds too little logic to prove anything"
}
write_rtlil $work/miter.il

set handle [open $work/miter.sby w]
puts $handle "\[options\]\nmode prove\ndepth 40\ntimeout 900\n\n\[engines\]\nabc pdr\n\n\[script\]\nread_rtlil miter.il\nprep -top miter\n\n\[files\]\n$work/miter.il"
close $handle
catch {exec sby -f -d $work/miter $work/miter.sby > $work/miter.log 2>@1}
set status "no status"
if {[file readable $work/miter/status]} {
    set status [lindex [string trim [read [open $work/miter/status]]] 0]
}
if {$status ne "PASS"} {
    fail "an output of the mutated crossbar differs from the original ($status), see $work/miter"
}
puts "PASS xbar_rejoin_reset: with the reset value of west_rejoin_frame inverted, dms_seam_xbar drives the same outputs ($flops flops in the miter)"
