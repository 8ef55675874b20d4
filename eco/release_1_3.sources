# digest of release 1.3's sources (design.json, rtl/, tb/), sha256 a file
# written by scripts/source_digest.py from commit 4f5c112's sources, which releases 1.3 and 2.0 were built from
9d2c74e72e57a8ad493d94d5507e3e43fcf84a7a1ad3b87892ba25c8cab653cc  design.json
37cb1261203659ed204526a3c69fc65142d440422cec17062a1f9830719ddb36  rtl/rae_accum.sv
372d639efedcf7040719eaa7e5873ca2132357939e1b452b9563b0bf18c155fa  rtl/rae_clock_gate.sv
60bd51e1d784797b76db45b2537697a94c0d4533791a4aeb8168cd7b600cb7e5  rtl/rae_correlator.sv
b1356e49a8f60c262162ae1a0bdbba5eedeee34e926cd394a2651e2988ac477e  rtl/rae_ctl_bridge.sv
e64820a7393b16d2c2e800911df1920e6aad3ddc85ebf1b6becad007f0ba5b97  rtl/rae_gather.sv
2aed6c0a002cb277153e0c338723401e8f8971899625c8616d1d74d464535548  rtl/rae_image_store.sv
a8aa28d0ba0ba4bedab9f7b161edcff8cd40067c90533877724dd7a680d1bc62  rtl/rae_interp.sv
49e2691f2047cdc8d2f6f9db2bdd71eeb978b534a5fc80187b7573976facd95d  rtl/rae_mac_lane.sv
3cdd5005c7a7e53472dd0063f91c6905ae5319aa7a4f424e01c7a854f8a40b2f  rtl/rae_pixel_writer.sv
f5bb756167b17c1e07d6b835eeb0a8fa905f38340596971684083c82fc445bee  rtl/rae_regfile.sv
e1f4bab1fe3df36f35d87e15c1b0c3064e40b297eb9f5b753895ad362c316a89  rtl/rae_resampler.sv
e2a72a7df63c45291d758c8caa32c0812288701ff329f251fa34f9dc690b0086  rtl/rae_reset_sync.sv
3c604d3df55c70f2f17fd9ed5372796bb2d067ca4a796ebf3bd0bb440fa4f9d5  rtl/rae_revision.sv
5a6573c9f9e8f729771dacc0142158677bcf47c7007c42dbac653e5d1d35d041  rtl/rae_sequencer.sv
9364e671295cea54bf79ee7c2b97650db10feac0905aca1f3e7e57951eb6e94a  rtl/rae_sram_dp256x32.sv
20285e51be843b3d981cb5caa45b5ad70d24052ac1e5527728a336e9dd78b217  rtl/rae_sram_sp256x32.sv
2fb30c0cc810949804463b17ec5aa914e9983404becf9a98ba6e47f565a24946  rtl/rae_sram_sp512x64.sv
8807e9efe44c4916ea805522add99224935b6c7222aad36ef75f6231f97a1b63  rtl/rae_tables_pkg.sv
f1c917fd2f98ca3f017f04bbd2cc5d380e3663b4e5b79970063b983ce435639a  rtl/zelkova_rae.sv
2e3c2b1dd0e7be3bfe7c980790d3db4501612fdb2a80d152408799aa1f33e984  tb/zelkova_rae_gate_check.sv
b88a7cfe41186c1d15684fcf16dcb0ebd863aca4e2b55983f36bad09503d4657  tb/zelkova_rae_tb.sv
