# Branch prefetch engine functional mode

set scan_enable 0
source [file join [file dirname [info script]] bpe_flow.sdc]
