set period 714

# scan_en is low in functional mode.
set scan_enable 0

source [file join [file dirname [info script]] pvb_bank.sdc]
