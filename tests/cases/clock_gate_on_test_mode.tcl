# the first clock gate's test pin moved from scan_en to test_mode
set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        set test_pin [$inst findITerm SCE]
        $test_pin disconnect
        $test_pin connect $test_mode
        break
    }
}
