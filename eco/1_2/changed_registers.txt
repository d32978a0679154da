# Registers whose next state differs between the syntheses of release 1.1 and 1.2, as the comparison names them
u_axi_write_master.done_toggle$_DFFE_PP_
u_axi_write_master.error_pending$_DFF_P_
u_axi_write_master.error_quiet$_DFF_P_
u_axi_write_master.error_toggle$_DFFE_PP_
u_axi_write_master.response_pointer[0]$_DFFE_PP_
u_axi_write_master.response_pointer[1]$_DFFE_PP_
u_axi_write_master.response_pointer[2]$_DFFE_PP_
u_axi_write_master.response_pointer[3]$_DFFE_PP_
u_axi_write_master.response_pointer[4]$_DFFE_PP_
u_axi_write_master.response_pointer[5]$_DFFE_PP_
