# Documents: every top-level reStructuredText file must build without a warning
DOC_TOP := $(wildcard doc/*.rst)

.PHONY: check-docs
check-docs:
	@mkdir -p $(BUILD)/docs
	@for doc in $(DOC_TOP); do \
	  echo "docutils $$doc"; \
	  python3 -c "import sys, docutils.core; docutils.core.publish_file(source_path=sys.argv[1], destination_path=sys.argv[2], writer_name='html', settings_overrides={'report_level': 2, 'halt_level': 2})" \
	    $$doc $(BUILD)/docs/$$(basename $$doc .rst).html || exit 1; \
	done
