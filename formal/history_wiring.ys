read_verilog -lib tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v
read_verilog -sv rtl/*.v
hierarchy -check -top maracaibo_rc
cd maracaibo_rc

# The controller takes the history's hit and ratio, and nothing else does
connect -assert -port u_history rd_hit hist_rd_hit
connect -assert -port u_history rd_ratio hist_rd_ratio
connect -assert -port u_controller hist_rd_valid_word hist_rd_hit
connect -assert -port u_controller hist_rd_ratio hist_rd_ratio
select -assert-count 2 w:hist_rd_hit %x1 c:* %i
select -assert-count 2 w:hist_rd_ratio %x1 c:* %i
