ef7ace4d907bb6b41ecc167beadce551db9dea11e93291cfe8f086ed8ec795a7  design.json
97a905de1178c2052089a7549a3a24a002c41ed4a41735c75dd85b98fc3437dc  rtl/tufa_bank.sv
b4b66bdadb28d27ff1e9b5b6c0b26b3e2ec356baf08aa5006b3e4a170a177966  rtl/tufa_clock_gate.sv
c514e1061a5c02642964a2c0f15a797d27791974083273596a0159b106392d57  rtl/tufa_crt.sv
d2ad060b5b8c65ce8617085b0ab77d64fa9c9824a8a008b05dc72307f68f4ad3  rtl/tufa_csr.sv
cb5cf86b8adbd4c2a4ae724502a0e70f80e2337875135cef6d0ae652d14e573f  rtl/tufa_gnt_out.sv
b5e2fbb2e27d076bb08eceeda88d7cbc10f0fdfb58c5c28421650c6181022cd3  rtl/tufa_ingress.sv
fc2e9ab7ffffdc9832b540022b807443494c51b1df87521237aa4e41d4b513d2  rtl/tufa_merge.sv
39155578fa413556cdf7cb8623729207493da918ee2e3ecf91618da053739c55  rtl/tufa_payload_pipe.sv
c523db191070134dc80931341c558e8c88df0e0f4081242e651bd742443267e6  rtl/tufa_pkg.sv
b2d3d154f077eec2e69232c9423e22ab7a10e5785aa5edcea0357f8f02a2bcdd  rtl/tufa_reset_sync.sv
4917d55713dbe07da5a6736cfc2f4e353a9aa3c2ecbb60b17d8065cdced98f35  rtl/tufa_sched.sv
34e1941f362c5edf48e8db6a9b7c1e6a143818e011c8560bf1deb5fdd5d32ea6  rtl/tufa_slot_alloc.sv
fa63553f4dbbe8e52261fdb90c2c16666db37b1fb6b73b4b37ab64ef6e26096d  rtl/tufa_sram_1r1w_128x64.sv
da2c9ad3eb201feda21d7d4c612b92c8d976c798a49d7ec0814edbdfda2804d9  rtl/tufa_stats.sv
62c1b34014d794de4dc86d3f7f254ae868b6d3d72fc7ca0b8d4f06d25d6a0a7f  rtl/tufa_sync.sv
b4155e6cca02e9be6075c21a6a59bf75ec804b03c773ba97330de62c7769afc3  rtl/tufa_waitq.sv
b11e4584390eef2d03ed9e04a9f745108a2b03773b8131dae7ced6e7f23449b6  rtl/tufa_xbar.sv
13ee9be7cbda02cb7d27dc53953eb396717fc3d8e55b44d5e5fbdea3fa6036b3  tb/models/fakeregfile_128x64.sv
1ef4cb44927853c3b08a5f0fe6aea65282c2a0660eae281fa13611f25cdb7af8  tb/models/icg_model.sv
4bfb05f2f268562418a409730b1fd34ea1220df94b81179d04ac564d5e1e2ad5  tb/scan_tb.sv
db4a5579817432d9901cc06c43c1da9f8de42dcafc398327a96687fbca05587f  tb/tufa_crt_tb.sv
7898226e87ab03a071cfc767e398fccd08dfc9df1fd2ea5592989244baf8a98b  tb/tufa_ref_pkg.sv
