# Routing trial: three spare inputs in three clusters move from one tie cell to the other. No spare
# output is connected, so the function stays A0's, and only the six tie nets change their pins.
set metal_new_nets {}
set metal_spares {
  {spare_05_nand2 {A spare_05_one}}
  {spare_12_nor2 {A spare_12_zero}}
  {spare_20_xor2 {B spare_20_one}}
}
set metal_reconnects {}
