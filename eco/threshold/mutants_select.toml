include = ["signoff/chest.limits.toml", "signoff/chest.common.toml"]
name = "chest-eco1-select"
design = "$copy/design.json"

# a review of the selection's mutants on the patched copy, run with --only mutants and some --seed; every
# other module but the top is as released and drawn in the sign-off of chest-eco1
[vars]
copy = "build/eco1"

[[mutants.keep]]
module = "chest_capture"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_chip_sequence"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_clock_gate"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_complex_multiply"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_core_link"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_correlator"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_correlator_group"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_correlator_lane"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_frame_control"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_handshake_sink"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_handshake_source"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_magnitude"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_multiply"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_pursuit"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_pursuit_lane"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_rebuild"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_rebuild_buffer"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_rebuild_lane"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_reset_sync"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_ring"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_ring_registers"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_sram_256x128"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_sram_256x32"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_sram_256x64"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_sram_32x46"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_sram_64x28"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"

[[mutants.keep]]
module = "chest_sync"
reason = "unchanged by the ECO, drawn in the sign-off of chest-eco1"
