include $(CONFIG)

print:
	@echo $($(VARIABLE))
