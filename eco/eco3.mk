# ECO 3 (revision D1): the DROP_COUNT clear
#   make eco3-negative   config_errors fails on copies of revd1 in which the clear loses the drop of its cycle,
#                        or in which a DROP_COUNT write is still refused

ECO3_NEGATIVE ?= build/eco3-negative

.PHONY: eco3-negative

eco3-negative: build/revd1/src/design.json
	rm -rf $(ECO3_NEGATIVE)
	for mutant in lost refused; do \
	  mkdir -p $(ECO3_NEGATIVE)/$$mutant && cp -r build/revd1/src $(ECO3_NEGATIVE)/$$mutant/src || exit 1; \
	done
	python3 tb/revc/mutate.py $(ECO3_NEGATIVE)/lost/src/rtl/fec_core_regs.sv \
	  "drop_count <= {15'd0, slice_dropped};" "drop_count <= 16'd0;"
	python3 tb/revc/mutate.py $(ECO3_NEGATIVE)/refused/src/rtl/fec_core_regs.sv \
	  "REG_DROP_COUNT:  write_ok = 1'b1;" "REG_DROP_COUNT:  write_ok = 1'b0;"
	for mutant in lost refused; do \
	  case $$mutant in \
	    lost) message='the drop in the cycle of the clear must be counted' ;; \
	    refused) message='write to DROP_COUNT: write to 014 gave pslverr 1, 0 expected' ;; \
	  esac; \
	  out=$(ECO3_NEGATIVE)/$$mutant; \
	  python3 tb/revc/negative_config.py --design build/revd1/src/design.json \
	    --config signoff/tonlesap_fec_revd1.toml --root $$out/src --test config_errors --out $$out || exit 1; \
	  $(SIGNOFF_RUN) $$out/signoff.toml --only bench --out $$out/run > $$out/run.log 2>&1; \
	  grep -q '^FAIL  bench' $$out/run.log || { echo "$$mutant: bench passed on the mutant"; exit 1; }; \
	  caught=$$(grep -l "$$message" $$out/run/bench/run.*.log | sed 's|.*/run\.\(.*\)\.log$$|\1|' | tr '\n' ' '); \
	  test -n "$$caught" || { echo "$$mutant: the bench failed, but not on '$$message'"; exit 1; }; \
	  echo "$$mutant: caught by $$caught($$message)"; \
	done
