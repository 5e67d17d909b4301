# -----------------------------------------------------------------------------
# stamp.mk : rebuild stages on changed content, not dates
# -----------------------------------------------------------------------------

ifndef content_stamp

# $(call content_stamp,STAMP,FILES,WORDS) writes a hash of the files'
# content and the words into STAMP, but touches STAMP only when the hash
# changes. A stage that depends on STAMP alone then runs again only after
# a real change of its inputs. A missing input fails the rule.
define content_stamp
	@mkdir -p $(dir $(1))
	@set -o pipefail; { sha256sum $(2) | cut -d ' ' -f 1; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Prerequisite that makes a stamp rule run on every call
.PHONY: stamp-check
stamp-check:

# A stage that fails leaves no output behind
.DELETE_ON_ERROR:

endif
