# SHA-256 of every file in rtl/ of release 1.1 (commit 263fdc0), against which make release-1.1-src checks its patched copy
5c62b65fd1a964f4071f27b7d7d3fc81f58d692d5f4a5c16768d1533aa689ef7  rtl/alloc_build.sv
02833191ad3600d66897e564f5869b6ba042afedb0a3f265466103d78abdc526  rtl/alloc_commit.sv
ed98d5fa0c14601351e4e24678489362a2569a58936e4d5bd5d6d9ed429c9eb0  rtl/alloc_decoder.sv
8f7652d07e7acb0ded00405b047bdbf394e4ab70ddc646dbefa8f17c7a4d84ef  rtl/alloc_tables.sv
c3ab916f6853b9de8bd992383b8ece2dde0ed9162217eff4799d1147fce20b83  rtl/apb_regs.sv
1e92d4f07a58272bc9348a219229809ec8afdff56fcb9eeb14f7e1df16cf4dc4  rtl/buffer_control.sv
fc64c16490b6971fcb2b02bac497d469a437e7f208ef7b739a5a74a567e5ddea  rtl/clock_gate.sv
1a0a23782259221507b4fe47334dca82746b63358aa2a3eb9d1bdfea99d89ab3  rtl/fft_input.sv
75ceaac87787268f1f5870eb9b981993ce1aca4ad81a0f72800ad29f910fea2a  rtl/files.f
2ac9229fb6ca6daad8060b6750572059ed5b7ebf7a3bc90d18ab98ed77b72930  rtl/lane_crossbar.sv
88b25352036fd0a621c5ddaafed5079370b5fcf6adeb1d7e368e43b83dc483a4  rtl/lane_scaler.sv
12919c22291e94dae2830861eec1461130f7b2d6ec6dfead22519c8f53da244b  rtl/models.f
65f914ae36360152caffa66dfaa540942c8e7cbb68a28d59fafa29c5ea204dc7  rtl/models/fakeram7_256x256.sv
06e0e831bddf136d5b6316d310aaca1c4f37b6d0de175eaeb543b72876a6b7a4  rtl/models/fakeram7_256x32.sv
a5bbf20d22ca91031d4108a1f60d35a8810bc4cdd6d6ee74626064aa04d5e42a  rtl/pilot_path.sv
51e674715edae83f155b85271cc699eaeda0fa36e4e3ea752d35cb4321c50fb1  rtl/reset_sync.sv
a58fd50fe688b98f68ed1c8c5f05ffa3ab35c30ffaa90cb5d6c906a671188219  rtl/ru_plan_pkg.sv
03a33031dd7117c23322710f4eca67e7d801f8bc4d5bd23e2e765476ed31d099  rtl/sram_256x256.sv
6bf7fb801f811f4eb340790c1f9553a9c59dc11fba3e36d877a4b52905fd1502  rtl/sram_256x32.sv
6b13b7b4607a66308946633a619e64bde50b715d70ff11690809c17c165db270  rtl/steering.sv
21180596a8fcbc6bb0e7bdb1cb59b2608c60e6e6a2f32656b9ff1cce42ade6f7  rtl/symbol_buffer.sv
f0f594a2e9a23bad761af1516ff2ca4ed53a7d110bd8bed8458937677857e557  rtl/sync_bit.sv
8f385864b4f9708640a3ef5fdd09caa5ad9e732a8f2e34285c43069c38fd40e1  rtl/tone_classifier.sv
91827e20e9a2f30435e7a2acc3fc37e0c34e2d3dd4fa9ccecf6d01b7e587b422  rtl/tone_extractor.sv
