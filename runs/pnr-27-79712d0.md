# Shipping seeds of 79712d0

`make seeds` (`flow/pnr_seeds.sh`, four seeds, `--placer static`, router1)
started on a clean clone of commit 79712d0, which registers E_BASE's early
wide-batch test in E_EVAL (record pnr-25), beside the clean-clone CI run of
that commit.

The routes were still running when this record was written; no figures
yet.
