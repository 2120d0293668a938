# Placement digest of build/eco/final.def, written by scripts/placement_digest.py
units 1000
components 658550 sha256 9705c3ac572b3044544a5122b431907aef3e3d1bdceef37b123561646f1f1253
status FIXED 6385
status PLACED 652165
master AND2x2_ASAP7_75t_L 110 5db2cb1bcc9e4816
master AND2x2_ASAP7_75t_R 3298 96f292b8bbbea390
master AND2x2_ASAP7_75t_SL 3 558226667dcd00dc
master AND2x4_ASAP7_75t_L 23 8cbc30128a0e2514
master AND2x4_ASAP7_75t_R 22 656854418a1de32a
master AND3x1_ASAP7_75t_L 27 268ffcbb61169af7
master AND3x1_ASAP7_75t_R 541 ff04feb35c6627cf
master AND3x2_ASAP7_75t_L 16 59b18c6a74c75241
master AND3x2_ASAP7_75t_R 68 843778e74dfcf2c6
master AND3x2_ASAP7_75t_SL 2 3609d2d5d0d0afed
master AND3x4_ASAP7_75t_L 1 41441be06a12bc83
master AND3x4_ASAP7_75t_R 2 975bca73ef20232d
master AND4x1_ASAP7_75t_L 22 d9670109157f62f5
master AND4x1_ASAP7_75t_R 717 2da36f0dcb33c754
master AND4x1_ASAP7_75t_SL 1 20f86137166c14d2
master AND4x2_ASAP7_75t_L 21 258cb23ef91f7fb1
master AND4x2_ASAP7_75t_R 1 fbacd527dc61fd4c
master AND5x1_ASAP7_75t_L 14 b77fde746a4d4f7e
master AND5x1_ASAP7_75t_R 6 664727e99113d2fd
master AO21x1_ASAP7_75t_L 28 8af6cd22a06a1ae3
master AO21x1_ASAP7_75t_R 3150 bd3f365d21d5eef8
master AO21x2_ASAP7_75t_L 10 03603f3ad84f0647
master AO21x2_ASAP7_75t_R 11 a3b6a276a5d2e151
master AO21x2_ASAP7_75t_SL 2 86bada0fc7e17746
master AO221x1_ASAP7_75t_L 10 15213a982e1e2dac
master AO221x1_ASAP7_75t_R 158 b44b527c00652c6e
master AO221x2_ASAP7_75t_L 1 106cf7af8e2022fb
master AO32x1_ASAP7_75t_L 52 552ca822ab2c8ed7
master AO32x1_ASAP7_75t_R 5328 ae1b505273d107df
master AO32x2_ASAP7_75t_L 10 ddcccb5d7688ec5d
master AO32x2_ASAP7_75t_R 114 1e579bb8338fa540
master AO331x1_ASAP7_75t_L 1 f0eb10c5b11b4f20
master AO331x1_ASAP7_75t_R 20 31618258f1052464
master AO332x1_ASAP7_75t_L 73 cacb00786225abd6
master AO332x1_ASAP7_75t_R 1196 8b87be048cd65bd0
master AO332x2_ASAP7_75t_R 46 7389591162106088
master AO33x2_ASAP7_75t_L 32 f1143e3e59aa4030
master AO33x2_ASAP7_75t_R 85 28427ce9d2ed2b6c
master AOI211x1_ASAP7_75t_R 1 227e963cd0192f06
master AOI21x1_ASAP7_75t_L 2 515d223df994052f
master AOI21x1_ASAP7_75t_R 892 516aba03c80f7cdf
master AOI22x1_ASAP7_75t_R 65 d31fe149de89fd9a
master BUFx10_ASAP7_75t_L 1 245c7da25cf1277b
master BUFx10_ASAP7_75t_R 31 f9e0512beccce08b
master BUFx12_ASAP7_75t_SL 13 07547479913e88a3
master BUFx12f_ASAP7_75t_L 15 09520d5097b46452
master BUFx12f_ASAP7_75t_R 56 b5175a59340dfe9b
master BUFx12f_ASAP7_75t_SL 306 e2175ea232920081
master BUFx16f_ASAP7_75t_R 6 0a0cae9d0bdce9b1
master BUFx16f_ASAP7_75t_SL 33 9322fd6ac330ec9a
master BUFx24_ASAP7_75t_R 1 38adabd642dc09f9
master BUFx24_ASAP7_75t_SL 44 908484923668926d
master BUFx2_ASAP7_75t_L 110 605535acd887c304
master BUFx2_ASAP7_75t_R 1754 b1512ea3a1d60775
master BUFx3_ASAP7_75t_L 324 bf3d6a4f2e322f22
master BUFx3_ASAP7_75t_R 2290 d1164678f336dfba
master BUFx4_ASAP7_75t_L 12 c2bb10cee348853f
master BUFx4_ASAP7_75t_R 467 c37cd3d14b50e90d
master BUFx4f_ASAP7_75t_L 20 e472d8f058b62273
master BUFx4f_ASAP7_75t_R 46 1ef7ad8e436e6c2d
master BUFx5_ASAP7_75t_L 12 0dff430028fe3a01
master BUFx5_ASAP7_75t_R 659 c3127f55950c0e58
master BUFx6f_ASAP7_75t_L 67 bb7a52a0a1b384d2
master BUFx6f_ASAP7_75t_R 236 0aaac32a757662be
master BUFx8_ASAP7_75t_L 1 7a580cf3d87dade7
master BUFx8_ASAP7_75t_R 77 31e464c7dcaa6029
master BUFx8_ASAP7_75t_SL 155 d4638b223518c2d5
master CKINVDCx16_ASAP7_75t_L 1 8cd1aaad6169bed7
master CKINVDCx16_ASAP7_75t_R 1 74662e8f591805e4
master CKINVDCx20_ASAP7_75t_L 5 b657aa022490fb1b
master CKINVDCx20_ASAP7_75t_R 7 2575d5043faf5d1f
master DFFASRHQNx1_ASAP7_75t_L 6 4749cb76941c344c
master FAx1_ASAP7_75t_L 505 fef213c5ff4f4996
master FAx1_ASAP7_75t_R 138 9f3d17a88d7ca3d0
master FILLER_ASAP7_75t_L 18918 6821ebf60f699e40
master FILLER_ASAP7_75t_R 528020 e5b425328904a53f
master FILLER_ASAP7_75t_SL 5798 cefb6d629183ec5c
master FILLERxp5_ASAP7_75t_L 1168 2777484ed8adc490
master FILLERxp5_ASAP7_75t_R 25702 8e30ddb2a5e75b4a
master FILLERxp5_ASAP7_75t_SL 239 fe4d759841e8edea
master HB1xp67_ASAP7_75t_R 2257 06b24cbdd401cd3e
master HB2xp67_ASAP7_75t_R 600 2502a9f0415c3f63
master HB3xp67_ASAP7_75t_R 499 414e7606fd18c226
master HB4xp67_ASAP7_75t_R 464 96613fb07ba715cd
master ICGx1_ASAP7_75t_L 36 29870557fe269b49
master ICGx1_ASAP7_75t_R 10 cad83e037680790d
master INVx11_ASAP7_75t_L 2 a4caf8fff3378e9a
master INVx11_ASAP7_75t_R 13 9113656be5bef6ff
master INVx13_ASAP7_75t_L 2 80d7d38b020e46c3
master INVx13_ASAP7_75t_R 5 eb5c7a72cb0257e8
master INVx1_ASAP7_75t_L 289 b8b64f88c4371730
master INVx1_ASAP7_75t_R 12504 4d95d8a5562b554d
master INVx1_ASAP7_75t_SL 112 5475614b0b18646e
master INVx2_ASAP7_75t_L 120 3cef7008e831d429
master INVx2_ASAP7_75t_R 1666 4b7c91fbb1c396d2
master INVx3_ASAP7_75t_L 90 960f696cf5216313
master INVx3_ASAP7_75t_R 276 dd3af89c248fc648
master INVx4_ASAP7_75t_L 65 f3c649d0ffaf132f
master INVx4_ASAP7_75t_R 177 bfd99aaed7ff8fe2
master INVx5_ASAP7_75t_L 27 0d0a2cc52d4b5dc6
master INVx5_ASAP7_75t_R 74 790415b596f1be9d
master INVx6_ASAP7_75t_L 13 071d0a92fb3e8ecb
master INVx6_ASAP7_75t_R 42 da39e94f1401f8e8
master INVx8_ASAP7_75t_L 9 6572c175bf4abca7
master INVx8_ASAP7_75t_R 32 a1b392d04f1e25aa
master MAJx2_ASAP7_75t_L 73 7c97aa3f8bf04e02
master MAJx2_ASAP7_75t_R 17 3460dac39ec55610
master NAND2x1_ASAP7_75t_L 18 5cb2c343805d91d8
master NAND2x1_ASAP7_75t_R 378 51c89ed6440454ca
master NAND2x2_ASAP7_75t_L 4 15c427620a8fcd14
master NAND2x2_ASAP7_75t_R 1 adb3a2541a3ac54b
master NOR2x1_ASAP7_75t_L 20 9dce5eacad6f4ff6
master NOR2x1_ASAP7_75t_R 1099 f600c8b8363efd49
master NOR2x2_ASAP7_75t_L 2 06bb150762140ad3
master OA211x2_ASAP7_75t_L 13 d9e16ff1bb8cfad7
master OA211x2_ASAP7_75t_R 147 60ef616c0b452a13
master OA21x2_ASAP7_75t_L 29 6987d1eb16796ad7
master OA21x2_ASAP7_75t_R 210 4bfad0ccef4ff6a6
master OA222x2_ASAP7_75t_R 1 ad0db7452b4dac60
master OA22x2_ASAP7_75t_L 37 0263107192bdbf35
master OA22x2_ASAP7_75t_R 72 894678f216375fd3
master OA22x2_ASAP7_75t_SL 3 5c77d5529ed1f0ff
master OA331x1_ASAP7_75t_L 2 836eb3da149dfde9
master OA331x1_ASAP7_75t_R 3500 9b431f8962c0eb53
master OA331x1_ASAP7_75t_SL 1 d739aaa97847cd94
master OA332x1_ASAP7_75t_L 117 cd4adc772be0d6b3
master OA332x1_ASAP7_75t_R 7147 be2381968b4cbb08
master OA332x2_ASAP7_75t_L 27 61e931ac4e720723
master OA332x2_ASAP7_75t_R 1 05174f7791b979fe
master OA33x2_ASAP7_75t_R 11 7573da5280b92627
master OAI21x1_ASAP7_75t_L 2 7c9ad5193579c7e6
master OAI21x1_ASAP7_75t_R 178 07ff4d9d478e26be
master OAI22x1_ASAP7_75t_L 38 dd0fa5db668e8c06
master OAI22x1_ASAP7_75t_R 345 f70371bcd09d77b3
master OR2x2_ASAP7_75t_L 107 b42b6296870d735e
master OR2x2_ASAP7_75t_R 398 ae40163da3d5babe
master OR2x2_ASAP7_75t_SL 12 eb3779f6d7acf2c4
master OR2x4_ASAP7_75t_L 5 6ee01a3e94670ee6
master OR2x4_ASAP7_75t_R 5 99467927181bd985
master OR2x6_ASAP7_75t_L 6 58c95cedd5435a8c
master OR2x6_ASAP7_75t_R 3 2a50cba21fe89f15
master OR3x1_ASAP7_75t_L 31 62c074452b25ae80
master OR3x1_ASAP7_75t_R 70 4a5591dbc71af401
master OR3x2_ASAP7_75t_L 5 ff7949fd6ac7c2bd
master OR3x2_ASAP7_75t_R 6 893dba91e625d146
master OR3x4_ASAP7_75t_R 1 6f4e0459acd90df5
master OR4x1_ASAP7_75t_L 2 339e1a441f47d549
master OR4x1_ASAP7_75t_R 7 356c241a5504d149
master OR4x1_ASAP7_75t_SL 1 32264aae40768e5c
master OR4x2_ASAP7_75t_R 1 de5275555808903a
master SDFHx1_ASAP7_75t_L 30 32d93ad7767235e1
master SDFHx1_ASAP7_75t_R 13331 98c5e0c3ac2ce5f1
master SDFHx1_ASAP7_75t_SL 19 2087646088057558
master SDFHx2_ASAP7_75t_L 115 52c08f770af3f487
master SDFHx2_ASAP7_75t_R 462 3634ea9f20d1f36e
master SDFHx2_ASAP7_75t_SL 2 9362b907222d845e
master SDFHx3_ASAP7_75t_SL 1 4c11ce0125809b05
master TAPCELL_ASAP7_75t_R 5504 8c0f652b11bac58f
master TIEHIx1_ASAP7_75t_L 1542 eea4de8d407959f2
master TIEHIx1_ASAP7_75t_R 65 a0ba41db0c4297a5
master TIELOx1_ASAP7_75t_L 193 81c269869dc88668
master TIELOx1_ASAP7_75t_R 65 f517d1b39804f251
master XNOR2x1_ASAP7_75t_R 9 e138133ce5ec0a82
master XNOR2x2_ASAP7_75t_L 2 d795ec73f7f59d8b
master XNOR2x2_ASAP7_75t_R 43 ec9d21e947ca3731
master XOR2x1_ASAP7_75t_R 75 a21b282a82276c71
master XOR2x2_ASAP7_75t_L 6 2885a6b0a42245ea
master XOR2x2_ASAP7_75t_R 99 65c9165a80626bd7
master fakeregfile_64x64 24 35f94e531828ed43
