# Huai-TNR build targets; the tools' own parts are in tools/tools.mk

include tools/tools.mk

.PHONY: synth-stripe place-stripe route-stripe stripe-views final-stripe stripe-final-views synth-top place-top route-top check-floorplan check-floorplan-bad ci-checks-bad ci-flow equiv-stripe signoff-early signoff

synth-stripe: tools-synth-stripe
place-stripe: tools-place-stripe
route-stripe: tools-route-stripe
stripe-views: tools-stripe-views
final-stripe: tools-final-stripe
stripe-final-views: tools-stripe-final-views
synth-top: tools-synth-top
place-top: tools-place-top
route-top: tools-route-top
check-floorplan: tools-check-floorplan
check-floorplan-bad: tools-check-floorplan-bad
ci-checks-bad: tools-ci-checks-bad
ci-flow: tools-ci-flow
equiv-stripe: tools-eqcheck-stripe
signoff-early: tools-signoff-early
signoff: tools-signoff

# Checks of every landing; .ci/run calls this
.PHONY: ci
ci:
	bash scripts/ci.sh
