# digest of the release 3.0 layout's DEF by section (count, sha256), without comment lines
# written by scripts/layout_digest.py from the layout of the release 3.0 closing run, a fresh clone of 80f628c
DIEAREA            1 c77e8321f3ca62adf1fdd5194204564e55fe24cbd911ed3562e32edc54d286f1
ROW              587 e9cc4b4710805dc01ee9498c7836bcfb17bad9263b4e4d62900292f07ce807d2
TRACKS            14 55de61f6147b85288d32123e323ee1ad07772da19a5ca399fff7be10e085bcfe
VIAS              33 4363e828090d7a33fb4496fc5aada495a4d774ab9d06d09c7d25c1ca30b03ef7
COMPONENTS    110347 9ab54d898ecb7cc65355aaaaa50ece5ee111ed61ecfb923f2e71a2363434ea55
PINS             233 b1c195574f78735eff2f585920256540874f1394077dfb53ab20e4de02f3f159
SPECIALNETS        2 329b8587ed453e8df60edc50fbc56cdb2f99047fd797adc70ee1d8a4ed04b9c3
NETS           41130 a872de59314c421badd8b3e2f50a56481c891cebf07c40586bbb427f6da2ec37
