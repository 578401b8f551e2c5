BUILD ?= /var/cache/acq/murphi

.PHONY: model
model:
	MURPHI_BUILD=$(BUILD) sh run.sh
