read_verilog -lib tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v
read_verilog -sv rtl/*.v
hierarchy -check -top maracaibo_rc
cd maracaibo_rc

# Every lane takes its base QP from the frame command unit, and nothing else drives it
connect -assert -port u_frame_cmd base_qp base_qp
connect -assert -port g_lane[0].u_lane base_qp base_qp
connect -assert -port g_lane[1].u_lane base_qp base_qp
connect -assert -port g_lane[2].u_lane base_qp base_qp
connect -assert -port g_lane[3].u_lane base_qp base_qp
select -assert-count 4 w:base_qp %x1:+[base_qp] c:*u_lane* %i
check -assert
