include = ["signoff/lastovo.limits.toml", "signoff/lastovo_common.toml"]
design = "build/eco/design.json"

# Modes of releases 1.0 and 1.1
[[mode]]
name = "func"
sdc = ["constraints/lastovo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lastovo_shift.sdc"]

[files]
synth = "build/eco/synth/lastovo.v"
def = "build/eco/flow/final/lastovo.def"
gds = "build/eco/flow/final/lastovo.gds"

# Release 1.1 on the routed 1.0 layout
[frozen]
start = "build/flow/final/lastovo.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the corrected-bit count and the revision register as an ECO on the routed layout of release 1.0"
except = [
  # New registers of the count and their clock sinks
  "u_corr.*", "u_regs.corrected[*", "u_dp.init_c[3]*", "u_dp.init_c[4]*", "u_dp.init_c[5]*",
  # Gates of the old read-data cone, which drive nothing once the read data registers take the new
  # cone; the list is the ECO stage's sweep report (removed.txt) of run r12
  "_053591_", "_053592_", "_053594_", "_053595_", "_053596_", "_053599_", "_053600_", "_053603_",
  "_053605_", "_053606_", "_053607_", "_053608_", "_053609_", "_053611_", "_053612_", "_053613_",
  "_053614_", "_053615_", "_053616_", "_053617_", "_053621_", "_053622_", "_053623_", "_053624_",
  "_053625_", "_053626_", "_053627_", "_053628_", "_053629_", "_053630_", "_053631_", "_053632_",
  "_053633_", "_053634_", "_053635_", "_053636_", "_053637_", "_053638_", "_053639_", "_053640_",
  "_053641_", "_053642_", "_053643_", "_053644_", "_053645_", "_053646_", "_053647_", "_053648_",
  "_053649_", "_053650_", "_053651_", "_053652_", "_053653_", "_053654_", "_053655_", "_053656_",
  "_053657_", "_053658_", "_053659_", "_053660_", "_053661_", "_053662_", "_053663_", "_053664_",
  "_053666_", "_053671_", "_053672_", "_053673_", "_053674_", "_053680_", "_053681_", "_053682_",
  "_053683_", "_053689_", "_053690_", "_053691_", "_053692_", "_053693_", "_053694_", "_053695_",
  "_053696_", "_053697_", "_053701_", "_053702_", "_053703_", "_053704_", "_053705_", "_053706_",
  "_053707_", "_053708_", "_053714_", "_053715_", "_053716_", "_053717_", "_053718_", "_053719_",
  "_053720_", "_053721_", "_053727_", "_053728_", "_053729_", "_053730_", "_053731_", "_053732_",
  "_053733_", "_053734_", "_053735_", "_053736_", "_053737_", "_053738_", "_053744_", "_053745_",
  "_053746_", "_053747_", "_053748_", "_053749_", "_053750_", "_053751_", "_053752_", "_053753_",
  "_053754_", "_053755_", "_053756_", "_053757_", "_053758_", "_053764_", "_053765_", "_053766_",
  "_053767_", "_053768_", "_053769_", "_053770_", "_053771_", "_053772_", "_053773_", "_053774_",
  "_053775_", "_053776_", "_053777_", "_053783_", "_053784_", "_053785_", "_053791_", "_053792_",
  "_053793_", "_053794_", "_053795_", "_053796_", "_053797_", "_053803_", "_053804_", "_053805_",
  "rebuffer2601", "rebuffer2602", "rebuffer2603", "rebuffer2750", "rebuffer2751", "rebuffer2753", "rebuffer2754", "rebuffer2755",
  "rebuffer4670",
]

# Timing models of release 1.1; make eco-views holds its abstract equal to release 1.0's
[[rebuilt]]
committed = "views/lastovo_1_1_ss.lib"
built = "build/eco/views/lastovo_ss.lib"

[[rebuilt]]
committed = "views/lastovo_1_1_ff.lib"
built = "build/eco/views/lastovo_ff.lib"

# Targets of the ECO, a little above what run r12 needed
[[goal]]
figure = "cells_added"
max = 730

[[goal]]
figure = "cells_removed"
max = 170

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2300
