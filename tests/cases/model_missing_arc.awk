# =============================================================================
# model_missing_arc.awk
# Timing model with the first arc of s_axis_tvalid taken out
# =============================================================================

/^ *pin\(/ {
  inside = ($0 ~ /pin\("s_axis_tvalid"\)/)
}

inside && !done && /^ *timing\(\) *\{/ {
  skipping = 1
  depth = 0
}

skipping {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) {
    skipping = 0
    done = 1
  }
  next
}

{
  print
}
