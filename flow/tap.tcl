source flow/common.tcl
set_thread_count $thread_count

read_db $build/pdn.odb

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
connect_supplies

save_stage tap
