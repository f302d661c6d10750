include = "signoff/lyttelton_amo.limits.toml"
design = "designs/lyttelton_amo.json"

[files]
synth = "build/lyttelton_amo/results/asap7/lyttelton_amo/base/1_synth.v"
odb = "build/lyttelton_amo/results/asap7/lyttelton_amo/base/6_final.odb"
gds = "build/lyttelton_amo/results/asap7/lyttelton_amo/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "amo_bank"
lef = "build/amo_bank/results/asap7/amo_bank/base/amo_bank.lef"
gds = "build/amo_bank/results/asap7/amo_bank/base/6_final.gds"
lib = { slow = "build/amo_bank/views/amo_bank_slow.lib", fast = "build/amo_bank/views/amo_bank_fast.lib", typical = "build/amo_bank/views/amo_bank_typ.lib" }

[[mode]]
name = "func"
sdc = ["flow/lyttelton_amo/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lyttelton_amo/shift.sdc"]
