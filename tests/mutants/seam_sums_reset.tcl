proc fail {message} {
    puts "FAIL seam_sums_reset: $message"
    exit 1
}

if {![info exists ::env(MUTANT)] || ![file readable $::env(MUTANT)]} {
    fail "no mutated source in MUTANT"
}
set work [file dirname $::env(MUTANT)]
set absolute [file normalize $work]
set mutant [file normalize $::env(MUTANT)]
set root [pwd]

# The mutant keeps its sums through a reset and clears them only at the next frame start. The sums proof
# shows that the mutated dms_seam_sums drives the same done, that done is 1 only after a frame start since
# the reset, and that the sums agree from such a frame start on. The select proof shows that
# dms_seam_match loads the sums only in state SELECT, after a frame start of both taps since the reset, as
# the sums see it in the write words (left_start and right_start).

set source [read [open $root/rtl/dms_seam_match.v]]
set monitor {
    reg proof_left_started;
    reg proof_right_started;

    always @(posedge clk) begin
        proof_left_started <= rst_n & (proof_left_started | left_start);
        proof_right_started <= rst_n & (proof_right_started | right_start);
    end

    always @(*) begin
        if (state == SELECT)
            assert (proof_left_started & proof_right_started);
        cover (state == SELECT);
    end

endmodule
}
set at [string last "endmodule" $source]
set handle [open $absolute/seam_match_select.v w]
puts $handle "[string range $source 0 [expr {$at - 1}]]$monitor"
close $handle

set models "$root/rtl/dms_clock_gate.v\n$root/tb/models/ICGx1_ASAP7_75t_R.v"

proc job {name mode engine script files} {
    set handle [open $::absolute/$name.sby w]
    puts $handle "\[options\]\nmode $mode\nmulticlock on\ndepth 40\ntimeout 900\n[expr {$mode eq "prove" ? "aigsmt z3\n" : ""}]"
    puts $handle "\[engines\]\n$engine\n"
    puts $handle "\[script\]\n$script\nproc\nflatten\nsetundef -zero -init\n"
    puts $handle "\[files\]\n$files"
    close $handle
    catch {exec sby -f -d $::absolute/$name $::absolute/$name.sby > $::absolute/$name.log 2>@1}
    set status "no status"
    if {[file readable $::absolute/$name/status]} {
        set status [string trim [read [open $::absolute/$name/status]]]
    }
    return [lindex $status 0]
}

# sums, the mutant beside the original
set status [job sums prove "abc pdr" \
    "read_verilog -sv dms_seam_sums.v [file tail $mutant] dms_clock_gate.v ICGx1_ASAP7_75t_R.v\nread_verilog -sv -formal seam_sums_reset.v\nhierarchy -check -top seam_sums_reset_proof" \
    "$root/rtl/dms_seam_sums.v\n$mutant\n$models\n$root/tests/mutants/seam_sums_reset.v"]
set failed 0
if {$status ne "PASS"} {
    puts "FAIL seam_sums_reset: the mutated sums differ from the original after a frame start, or done differs ($status), see $work/sums"
    set failed 1
}

# select, on the mutated seam_match, and a cover of SELECT so that the proof is not vacuous
set script "read_verilog -sv -formal seam_match_select.v\nread_verilog -sv dms_seam_sums.v [file tail $mutant] dms_clock_gate.v ICGx1_ASAP7_75t_R.v\nchtype -set dms_seam_sums_mutant dms_seam_match/u_right\nhierarchy -check -top dms_seam_match"
set files "$absolute/seam_match_select.v\n$root/rtl/dms_seam_sums.v\n$mutant\n$models"
set status [job select prove "abc pdr" $script $files]
if {$status ne "PASS"} {
    puts "FAIL seam_sums_reset: state SELECT is reached without a frame start of both taps since the reset, so the sums differ ($status), see $work/select"
    set failed 1
}
set status [job reach cover "smtbmc z3" $script $files]
if {$status ne "PASS"} {
    puts "FAIL seam_sums_reset: no trace reaches state SELECT within 40 steps ($status), see $work/reach"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS seam_sums_reset: with the !rst_n term of clear stuck at 0 in u_right, dms_seam_match drives the same corrections"
