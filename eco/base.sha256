4b10ade038a13cedd888b10233d68d44b2a18bd939b096ec9d52f428130ab6dc  build/hbs_top/11_final.def
5128d1e649f7b1ef6cac38f0014885cb5af27b1a5611ed0b4ba6fee255fbb808  build/hbs_top/hbs_top.gds
919061f8365799dbf18ab3c41b8ed8853c3083bf8ce9e70d967d52205a72bc8f  build/hbs_cluster/11_final.def
f8db205e7e12f95da24b49edfc7654c5873805a4994ad6614193ea6b6510b585  build/hbs_cluster/hbs_cluster.gds
