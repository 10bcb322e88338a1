set period 10000

# scan_en is high while the chains shift.
set scan_enable 1

source [file join [file dirname [info script]] pvb_bank.sdc]
