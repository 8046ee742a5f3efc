s/^module dms_sync #(/module dms_sync_mutant #(/
s/assign q = stage2;/assign q = stage1;/
