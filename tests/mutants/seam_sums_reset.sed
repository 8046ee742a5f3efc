s/^module dms_seam_sums #(/module dms_seam_sums_mutant #(/
s/wire clear = !rst_n | frame_start;/wire clear = 1'b0 | frame_start;/
