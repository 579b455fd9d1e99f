# WIRE AND VIA RC
# Resistance in kohm per um or per cut, capacitance in fF per um. The kit gives M8 and M9 no
# resistance, which stops drop analysis of the mesh, so they take the extraction rules' values.
set wire_rc {
  M1 7.04175e-02 1e-10
  M2 4.62311e-02 1.84542e-01
  M3 3.63251e-02 1.53955e-01
  M4 2.03083e-02 1.89434e-01
  M5 1.93005e-02 1.71593e-01
  M6 1.18619e-02 1.76146e-01
  M7 1.25311e-02 1.47030e-01
}
set mesh_resistance {M8 8.4e-03 M9 8.9e-03}
set via_resistance {V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02 V5 1.18e-02 V6 8.2e-03 V7 8.2e-03 V8 6.3e-03}
