# the router crashed reading the access points that pin access stored in the global routing stage (DRT, signal 11 in
# setAccessPoints, run top-p7), so they are cleared here and the router finds its own
set block [ord::get_db_block]
set cleared 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
    $inst setPinAccessIdx -1
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr cleared
}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        catch {$master clearPinAccess 0}
    }
}
puts "access points cleared: $cleared on pins"
