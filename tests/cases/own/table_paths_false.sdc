# Every path from the table inputs made false
set_false_path -from [get_ports {tbl_valid0 tbl_valid1 tbl_data0[*] tbl_data1[*]}]
