# Routed DEFs of release 1.2 (the build of commit aca8465), as md5sum wrote them
e710a4d4067b1a7265899b2d1a9b0cfc  build/slice/layout/tmu_slice.def
c9e79f02bbd9489aaf117d7b2809955f  build/top/layout/tmu_top.def
