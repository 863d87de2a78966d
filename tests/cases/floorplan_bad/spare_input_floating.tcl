# Fault case: input A of one spare NAND cut from its tie cell
set inst [[ord::get_db_block] findInst spare_123_nand2_0]
set net [[$inst findITerm A] getNet]
$net setDoNotTouch 0
$inst setDoNotTouch 0
[$inst findITerm A] disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
