include = "signoff/gtu.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
