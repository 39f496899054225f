# Branch prefetch engine scan shift mode

# Run both clocks at 200 MHz from the tester, in phase
set core_period 5000
set cfg_period 5000
set scan_enable 1
source [file join [file dirname [info script]] bpe_flow.sdc]
