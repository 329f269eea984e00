# Content stamps
#
# A result is rebuilt when the checksum of its inputs changes, not their dates,
# because a fresh checkout gives every file a new date. A rule names its stamp
# as its only prerequisite:
#
#   $(eval $(call content_stamp,build/vlsu_bank/3_place.odb,$(PLACE_INPUTS)))
#   build/vlsu_bank/3_place.odb: build/vlsu_bank/3_place.odb.sum
#
# The stamp itself depends on the inputs, so they are built first, and it is
# rewritten only when their checksum differs from the one it holds. Each make
# writes its checksum to a file of its own first, since CI's steps run make
# side by side on the same stamps.

.PHONY: content-force
content-force:

define content_stamp
$(1).sum: $(2) content-force
	@mkdir -p $$(dir $$@)
	@new=$$@.$$$$$$$$.new; md5sum $(2) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; fi
endef
