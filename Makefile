include flow.mk
