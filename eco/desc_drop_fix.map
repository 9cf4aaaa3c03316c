# Ports of rem_eco1_fix (eco/desc_drop_fix.sv) and what they join.
# data: the base net at the register's data input, ahead of its hold cells
# qn:   the register's QN output
# d:    the register's data input, which the port then drives
# Registers by name without the flop type; a bus port takes bit i of the
# register array.
# port          kind  register
base_rdata      data  u_csr.core_rdata
base_err        data  u_csr.core_err
core_state_n    qn    u_csr.core_state
cmd_addr_n      qn    u_csr.cmd_addr
# cmd_we, which synthesis names after its alias bm_we
cmd_we_n        qn    u_csr.bm_we
hit_id_n        qn    u_csr.hit_id
hit_param_n     qn    u_csr.hit_param
hit_status_n    qn    u_csr.hit_status
hit_error_n     qn    u_csr.hit_error
hit_bitmap_n    qn    u_csr.hit_bitmap
error_desc_n    qn    u_csr.error_flags[5]
drop_cause_n    qn    u_desc_table.drop_cause
drop_index_n    qn    u_desc_table.drop_index
drop_cell_n     qn    u_desc_table.drop_cell
rdata_next      d     u_csr.core_rdata
err_next        d     u_csr.core_err
