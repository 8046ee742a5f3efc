s/^module dms_tap_window (/module dms_tap_window_mutant (/
s/({29'd0, remaining} == slot - column)/({29'd0, remaining ^ {2'd0, slot == 5 \&\& column == 3}} == slot - column)/
