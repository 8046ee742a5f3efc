proc fail {message} {
    puts "FAIL framer_padding: $message"
    exit 1
}

if {![info exists ::env(MUTANT)] || ![file readable $::env(MUTANT)]} {
    fail "no mutated source in MUTANT"
}
set work [file dirname $::env(MUTANT)]
set absolute [file normalize $work]
set root [pwd]

# The mutant drops !padding from take_word, so it differs only while a line is padded with a plain word at the
# FIFO's head. The write proof shows that the FIFO writes a start word next after every marker. The read proof
# shows that the mutated framer, fed by a head that keeps that order and holds each word until it is popped,
# never pads with a plain word at the head. Both proofs take as given that the FIFO returns its entries in the
# order written and keeps the head until it is popped, as its Gray-coded pointers ensure when both sides are reset
# together, which every reset of the specification does.

proc append_monitor {source target monitor} {
    set text [read [open $source]]
    set at [string last "endmodule" $text]
    set handle [open $target w]
    puts $handle "[string range $text 0 [expr {$at - 1}]]$monitor"
    close $handle
}

append_monitor $root/rtl/dms_tap_fifo.v $absolute/fifo_order.v {
    reg proof_marker_last;

    always @(posedge clk_tap) begin
        if (!link_rst_n)
            proof_marker_last <= 1'b0;
        else if (write_enable)
            proof_marker_last <= write_marker;
    end

    always @(*) begin
        if (write_marker)
            assert (write_data[98:96] == 3'd0);
        if (proof_marker_last && write_enable)
            assert (write_word && port_start);
    end

endmodule
}

append_monitor $::env(MUTANT) $absolute/framer_padded.v {
    reg proof_reset_seen;

    always @(posedge clk)
        if (!rst_n)
            proof_reset_seen <= 1'b1;

    always @(*) begin
        assert (!(padding && head_valid && !head_start && !head_marker));
        cover (proof_reset_seen && padding && head_valid);
    end

endmodule
}

set models "$root/rtl/dms_clock_gate.v\n$root/tb/models/ICGx1_ASAP7_75t_R.v"

# the FIFO's head select leaves x past its last entry, which the proof may take as zero
proc job {name mode engine script files} {
    set handle [open $::absolute/$name.sby w]
    puts $handle "\[options\]\nmode $mode\nmulticlock on\ndepth 40\ntimeout 900\n[expr {$mode eq "prove" ? "aigsmt z3\n" : ""}]"
    puts $handle "\[engines\]\n$engine\n"
    puts $handle "\[script\]\n$script\nproc\nflatten\nsetundef -zero -init\ntechmap t:\$shiftx\nopt_clean\nsetundef -zero\n"
    puts $handle "\[files\]\n$files"
    close $handle
    catch {exec sby -f -d $::absolute/$name $::absolute/$name.sby > $::absolute/$name.log 2>@1}
    set status "no status"
    if {[file readable $::absolute/$name/status]} {
        set status [string trim [read [open $::absolute/$name/status]]]
    }
    return [lindex $status 0]
}

# write side, with the synchronized read pointer cut free so that any read side is covered
set failed 0
set status [job write prove "abc pdr" \
    "read_verilog -sv -formal fifo_order.v\nread_verilog -sv dms_tap_framer.v dms_sync.v dms_clock_gate.v ICGx1_ASAP7_75t_R.v\nchparam -set FIFO_DEPTH 14 dms_tap_fifo\nhierarchy -check -top dms_tap_fifo\nproc\nflatten\ncutpoint w:read_gray_tap" \
    "$absolute/fifo_order.v\n$root/rtl/dms_tap_framer.v\n$root/rtl/dms_sync.v\n$models"]
if {$status ne "PASS"} {
    puts "FAIL framer_padding: the FIFO can write a plain word or a marker next after a marker ($status), see $work/write"
    set failed 1
}

# read side, the mutated framer behind the head that the write proof allows
set script "read_verilog -sv -formal framer_padded.v framer_padding.v\nread_verilog -sv dms_clock_gate.v ICGx1_ASAP7_75t_R.v\nhierarchy -check -top framer_padding_proof"
set files "$absolute/framer_padded.v\n$root/tests/mutants/framer_padding.v\n$models"
set status [job read prove "abc pdr" $script $files]
if {$status ne "PASS"} {
    puts "FAIL framer_padding: the mutated framer pads with a plain word at the head, so its take_word differs from the original ($status), see $work/read"
    set failed 1
}

# a padded line must be reachable, or the read proof says nothing
set status [job reach cover "smtbmc z3" $script $files]
if {$status ne "PASS"} {
    puts "FAIL framer_padding: no trace pads a line after a reset within 40 steps ($status), see $work/reach"
    set failed 1
}

if {$failed} {
    exit 1
}
puts "PASS framer_padding: with !padding dropped from take_word, the framer never pads with a plain word at the head, so it takes the same words"
