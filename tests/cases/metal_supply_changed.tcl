# after routing, a short met5 stripe added to VDD at the block's first strap
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach swire [$vdd getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $met5} { set strap $sbox; break }
    }
}
set piece [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $piece $met5 [$strap xMin] [$strap yMin] [expr {[$strap xMin] + 10000}] [expr {[$strap yMax] + 1000}] STRIPE
puts "case: a met5 stripe added to VDD"
