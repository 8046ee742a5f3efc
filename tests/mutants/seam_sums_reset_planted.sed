s/^module dms_seam_sums #(/module dms_seam_sums_mutant #(/
s/wire clear = !rst_n | frame_start;/wire clear = !rst_n;/
s/if (!rst_n | frame_start) begin/if (frame_start) begin/
