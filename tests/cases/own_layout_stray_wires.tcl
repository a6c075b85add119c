read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# First reserved M6 band
set band ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        set band $box
        break
    }
}
set centre [expr {([$band yMin] + [$band yMax]) / 2}]

# Signal wires inside the band and on M7
set net [odb::dbNet_create $block stray_wires]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint 10000 $centre
$encoder addPoint 30000 $centre
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint 40000 10000
$encoder addPoint 40000 30000
$encoder end
write_db $::env(TARGET_DB)
