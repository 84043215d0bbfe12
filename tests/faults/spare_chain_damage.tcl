# Spare flop damage for the scan check's fault test

# Put one spare flip-flop at the end of chain 0: it takes the chain's last net on its scan input,
# and its output drives the chain's scan output port
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set spare $inst
        break
    }
}
if {$spare eq ""} { error "fault: no spare flip-flop in $::env(FAULT_IN)" }
set port [$block findBTerm "scan_out\[0\]"]
set tail [$port getNet]
$port disconnect
foreach pin {SCD Q} {
    set iterm [$spare findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}
[$spare findITerm SCD] connect $tail
set out [odb::dbNet_create $block fault_spare_out]
[$spare findITerm Q] connect $out
$port connect $out
puts "fault: [$spare getName] put at the end of chain 0"
write_db $::env(FAULT_OUT)
