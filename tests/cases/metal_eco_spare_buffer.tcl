source flow/spares.tcl

# REGISTER
set register NULL
foreach inst [$block getInsts] {
  if {[string match u_register_file.* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq "NULL"} { error "the register file has no register with a D pin" }
set data [$register findITerm D]
set net [$data getNet]

# SPARE BUFFER
# A buffer keeps the function, so the result can be compared with the base.
set spare [spares::nearest sg13g2_buf_2 {*}[spares::centre $register]]
set input [spares::free $spare A]
$input connect $net
set buffered [odb::dbNet_create $block eco_spare_buffer_net]
$data disconnect
$data connect $buffered
[$spare findITerm X] connect $buffered
puts "metal eco: [$spare getName] in front of [$register getName]/D on [$net getName]"
