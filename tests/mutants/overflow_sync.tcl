yosys -import

proc fail {message} {
    puts "FAIL overflow_sync: $message"
    exit 1
}

if {![info exists ::env(MUTANT)] || ![file readable $::env(MUTANT)]} {
    fail "no mutated source in MUTANT"
}
set work [file dirname $::env(MUTANT)]

set sources [concat [glob rtl/dms_tap*.v] rtl/dms_reset_sync.v rtl/dms_sync.v]

# the partition, with the mutated synchronizer in u_fifo.u_sync_overflow alone for the gate
proc partition {name mutated} {
    read_verilog -sv {*}$::sources
    read_verilog -lib -sv rtl/dms_clock_gate.v
    hierarchy -top dms_tap
    if {$mutated} {
        chtype -set dms_sync_mutant */u_sync_overflow
        read_verilog -sv $::env(MUTANT)
        hierarchy -top dms_tap
    }
    procs
    flatten
    opt_clean
    renames dms_tap $name
}

partition gold 0
design -stash gold_design
partition gate 1

# the mutated synchronizer reaches two outputs alone
tee -q -o $work/cone.txt select -list c:*u_sync_overflow* %co* o:* %i
set reached [lsort [split [string trim [read [open $work/cone.txt]]] "\n"]]
if {$reached ne [list gate/stat_overflow gate/stat_seam_bad]} {
    fail "the synchronizer reaches the outputs {$reached}, not stat_overflow and stat_seam_bad alone"
}

# the toggle, the framer's events and the marker reads become inputs of both sides, so any sequence of them is covered
design -copy-from gold_design -as gold gold
foreach side {gold gate} {
    expose -input $side/w:u_fifo.overflow_toggle $side/w:u_fifo.error_event $side/w:u_fifo.frame_start_event \
        $side/w:u_fifo.marker_taken
    delete -port $side/o:* $side/o:stat_overflow $side/o:stat_seam_bad %u %d
}
opt_clean
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
tee -q -o $work/miter.txt stat
if {![regexp {(\d+) +\$dff} [read [open $work/miter.txt]] -> flops] || $flops < 10} {
    fail "the miter holds too little logic to prove anything"
}

# from a start of zeros, as the partition's reset synchronizer holds the FIFO's read side in reset
# for its first cycle
tee -q -o $work/sat.txt sat -prove-asserts -tempinduct -set-init-zero -maxsteps 8 miter
set result [read [open $work/sat.txt]]
if {[regexp {model found[^\n]*FAIL} $result]} {
    fail "stat_overflow or stat_seam_bad differs from the original, see $work/sat.txt"
}
if {![regexp {Induction step proven: SUCCESS} $result]} {
    fail "the induction did not close within 8 steps, see $work/sat.txt"
}
puts "PASS overflow_sync: with u_fifo.u_sync_overflow.stage2 inverted dms_tap drives the same stat_overflow and stat_seam_bad ($flops flops in the miter)"
