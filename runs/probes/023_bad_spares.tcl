# Bad inputs for the release 1.1 partition's CI checks, from its global placement: one spare gate's supply
# pin left off its net (KIND supply), or one spare flop's clock pin taken off its tie net (KIND clock).
# env: SOURCE (build folder with global_place.odb), OUT (folder for the bad global_place.odb and .def), KIND
set block_source $::env(SOURCE)
set out $::env(OUT)
read_db $block_source/global_place.odb
set block [ord::get_db_block]
if {$::env(KIND) eq "supply"} {
    set inst [$block findInst spare_0_2]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
            puts "disconnected [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
} else {
    set inst [$block findInst spare_0_0]
    [$inst findITerm CLK] disconnect
    puts "disconnected [$inst getName]/CLK"
}
write_db $out/global_place.odb
write_def $out/global_place.def
