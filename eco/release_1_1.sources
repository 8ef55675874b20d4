# digest of release 1.1's sources (design.json, rtl/, tb/), sha256 a file
# written by scripts/source_digest.py from the sources of commit 6ecfc6f, which release 1.1 was built from
399228fc327333002bcbeb1d97b2eb0e532abd15bd20f1764cd645ecf8203984  design.json
37cb1261203659ed204526a3c69fc65142d440422cec17062a1f9830719ddb36  rtl/rae_accum.sv
372d639efedcf7040719eaa7e5873ca2132357939e1b452b9563b0bf18c155fa  rtl/rae_clock_gate.sv
60bd51e1d784797b76db45b2537697a94c0d4533791a4aeb8168cd7b600cb7e5  rtl/rae_correlator.sv
3e4a4ba89245a48393794c39a1ca189f2733060897493128bb1012a07ff1c6a0  rtl/rae_ctl_bridge.sv
e64820a7393b16d2c2e800911df1920e6aad3ddc85ebf1b6becad007f0ba5b97  rtl/rae_gather.sv
2aed6c0a002cb277153e0c338723401e8f8971899625c8616d1d74d464535548  rtl/rae_image_store.sv
a8aa28d0ba0ba4bedab9f7b161edcff8cd40067c90533877724dd7a680d1bc62  rtl/rae_interp.sv
49e2691f2047cdc8d2f6f9db2bdd71eeb978b534a5fc80187b7573976facd95d  rtl/rae_mac_lane.sv
01b0e2616e877dccba63c233e75e7c9ac53690869dbbedb693ff9d42b2d42234  rtl/rae_pixel_writer.sv
39c09b56dc8a6c576508325fd4947af21e7eb594d042e9dd656f8ebfb18a2514  rtl/rae_regfile.sv
e1f4bab1fe3df36f35d87e15c1b0c3064e40b297eb9f5b753895ad362c316a89  rtl/rae_resampler.sv
e2a72a7df63c45291d758c8caa32c0812288701ff329f251fa34f9dc690b0086  rtl/rae_reset_sync.sv
c0a16a36be90c7f4473d7fb6154381f8ee0da8b9faff7e5be0c6880e0a40ccb4  rtl/rae_sequencer.sv
9364e671295cea54bf79ee7c2b97650db10feac0905aca1f3e7e57951eb6e94a  rtl/rae_sram_dp256x32.sv
20285e51be843b3d981cb5caa45b5ad70d24052ac1e5527728a336e9dd78b217  rtl/rae_sram_sp256x32.sv
2fb30c0cc810949804463b17ec5aa914e9983404becf9a98ba6e47f565a24946  rtl/rae_sram_sp512x64.sv
8807e9efe44c4916ea805522add99224935b6c7222aad36ef75f6231f97a1b63  rtl/rae_tables_pkg.sv
babc1e5eec5e23f65f7a037ad5ff83a65f6d29c3f73fb353c715bdbada82e52f  rtl/zelkova_rae.sv
2e3c2b1dd0e7be3bfe7c980790d3db4501612fdb2a80d152408799aa1f33e984  tb/zelkova_rae_gate_check.sv
3c7ebb14e81692bf9086fc83856ab3c4d4f451f812a8b2d2b65328f818059961  tb/zelkova_rae_tb.sv
