#!/usr/bin/env bash
# Verdicts of the release run
# Usage: scripts/release_verdicts.sh FILE...
# Each FILE is a sign-off run's exit status (build/signoff/NAME.status, beside the run's folder) or an own-check
# summary (build/checks/NAME/summary.txt). Prints each verdict and exits 1 unless every sign-off run ended in PASS
# or OPEN, every --release run in PASS, and every own check passed. A missing or unread file fails.
set -u
failed=0
for file in "$@"; do
  case "$file" in
    *.status)
      run="${file%.status}"
      status=$(cat "$file" 2>/dev/null)
      verdict=""
      release=""
      read -r verdict release < <(python3 -c 'import json, sys; report = json.load(open(sys.argv[1]))
print(report["verdict"], "release" if report.get("release") else "")' "$run/report.json" 2>/dev/null)
      if [ -z "$verdict" ]; then
        echo "RELEASE: $run has no verdict in report.json"
        failed=1
        continue
      fi
      echo "RELEASE: $(basename "$run"): SIGNOFF $verdict${release:+ with --release} (exit status ${status:-unread})"
      if [ "$status" != 0 ] || { [ "$verdict" != PASS ] && { [ -n "$release" ] || [ "$verdict" != OPEN ]; }; }; then
        failed=1
      fi
      ;;
    */summary.txt)
      last=$(tail -n 1 "$file" 2>/dev/null)
      if ! [[ "$last" =~ ^OWN\ CHECKS\ [a-z0-9_\ ]+:\ ([0-9]+)\ failed$ ]]; then
        echo "RELEASE: $file ends without a count of failed checks"
        failed=1
        continue
      fi
      echo "RELEASE: $last"
      grep '^FAIL ' "$file" | sed 's/^/  /'
      [ "${BASH_REMATCH[1]}" -eq 0 ] || failed=1
      ;;
    *)
      echo "RELEASE: $file is neither a sign-off status nor an own-check summary"
      failed=1
      ;;
  esac
done
if [ "$failed" -eq 0 ]; then
  echo "RELEASE DONE: every sign-off run passed or is open only on pending rows, every --release run passed, and every own check passed"
else
  echo "RELEASE FAIL"
fi
exit "$failed"
