-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
rtl/model/fakeram_256x64.sv
rtl/model/fakeram_256x128.sv
rtl/model/fakeram7_128x64.sv
-f rtl/files.f
