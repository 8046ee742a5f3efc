s/^module dms_seam_xbar (/module dms_seam_xbar_mutant (/
s/^                    west_rejoin_frame <= right_frame;/                    west_rejoin_frame <= !right_frame;/
