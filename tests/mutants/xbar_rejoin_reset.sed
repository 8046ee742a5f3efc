s/^module dms_seam_xbar (/module dms_seam_xbar_mutant (/
s/^                    west_rejoin_frame <= 1'b0;/                    west_rejoin_frame <= 1'b1;/
