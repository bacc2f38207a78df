/ scan_lockup_0 (/,/;/{
s/sky130_fd_sc_hd__dlxtn_[0-9]* /sky130_fd_sc_hd__dlxbn_1 /
s/\.Q(/.Q_N(/
}
