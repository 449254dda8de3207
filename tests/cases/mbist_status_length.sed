# Eight bits off the TAP's MBIST_STATUS register, one slice's failing address
s/input  logic \[103:0\] status_capture/input  logic [95:0] status_capture/
