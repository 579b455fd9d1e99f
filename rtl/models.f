rtl/models/fakeram7_256x256.sv
rtl/models/fakeram7_256x32.sv
