# SHA-256 of release 1.4's RTL files (commit 2ffd2b1), which the copy made by release-1.4-src must match.
9f4ca2ccc4dabaf0911226f93b7bbf25506f4ce5d7df98400063af25ffc07ed4  rtl/alloc_build.sv
5198a7d36e697f39a52c7054858a11581d8f6f2c7289149d99b3e638d79cb41f  rtl/alloc_commit.sv
11cc1d85dceb867234836d9b845993564045dc8e520506f5abef99e0fd267b91  rtl/alloc_decoder.sv
1d236a9c97350b5c1c20f0aeb29a3b3654b651bcb546c78a58e66cb359f676b0  rtl/alloc_tables.sv
c53ba7e29ea1237248949df6ff00c4ee52300404066b9970e54a6b471a670f7c  rtl/apb_regs.sv
b740514384ca1dd9bdc49943b901d2efd8663dc6a30e3a1f928d5f0be2621136  rtl/buffer_control.sv
fc64c16490b6971fcb2b02bac497d469a437e7f208ef7b739a5a74a567e5ddea  rtl/clock_gate.sv
1a0a23782259221507b4fe47334dca82746b63358aa2a3eb9d1bdfea99d89ab3  rtl/fft_input.sv
564a13931ab58b07318dd9fb6515c6fc2d5ff85c0021796aedaab2ef3a279ae9  rtl/id_version.sv
2ac9229fb6ca6daad8060b6750572059ed5b7ebf7a3bc90d18ab98ed77b72930  rtl/lane_crossbar.sv
88b25352036fd0a621c5ddaafed5079370b5fcf6adeb1d7e368e43b83dc483a4  rtl/lane_scaler.sv
534c9abe824a454070e0a76d1c517ae40efb770cd327cb14568d3ae607b97564  rtl/pilot_path.sv
51e674715edae83f155b85271cc699eaeda0fa36e4e3ea752d35cb4321c50fb1  rtl/reset_sync.sv
a58fd50fe688b98f68ed1c8c5f05ffa3ab35c30ffaa90cb5d6c906a671188219  rtl/ru_plan_pkg.sv
fd42df3e3110b24e9423661c97e89f5374b962505d5df50069fb3638b9bd5770  rtl/sram_256x256.sv
6ad86cd53d4516ac520e73ba5971404fadb1410fcde8ee799fe63437b42f1184  rtl/sram_256x32.sv
8e00f75b079272425d880a258661b8e5142d345010999b9bc189a59084b83951  rtl/steering.sv
371aa31a4d1c60532e7ad03587947d1c207e191b1085b1b0e6a36909951bae1a  rtl/symbol_buffer.sv
f0f594a2e9a23bad761af1516ff2ca4ed53a7d110bd8bed8458937677857e557  rtl/sync_bit.sv
8f385864b4f9708640a3ef5fdd09caa5ad9e732a8f2e34285c43069c38fd40e1  rtl/tone_classifier.sv
8df31bcd7f430df332c77b97ef88ecc450a2e892a01c692877da201a80d63fb7  rtl/tone_extractor.sv
9d1bb5e69a4dc61217a00dc20e6e1ce57954add744ef355bd0ce121ce41aef23  rtl/files.f
12919c22291e94dae2830861eec1461130f7b2d6ec6dfead22519c8f53da244b  rtl/models.f
65f914ae36360152caffa66dfaa540942c8e7cbb68a28d59fafa29c5ea204dc7  rtl/models/fakeram7_256x256.sv
06e0e831bddf136d5b6316d310aaca1c4f37b6d0de175eaeb543b72876a6b7a4  rtl/models/fakeram7_256x32.sv
