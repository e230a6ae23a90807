# Sourced by tb/run.sh, tb/core/run.sh and tb/replay/run.sh after they set root and out.

cells=$(yosys-config --datdir 2>/dev/null)/ecp5

# SOURCES
core_sources() {
  local f
  echo "$root/rtl/core/ofp_pkg.sv"
  echo "$root/rtl/core/ofp_hash_pkg.sv"
  for f in "$root"/rtl/core/*.sv; do
    case $f in *_pkg.sv) ;; *) echo "$f" ;; esac
  done
}

board_sources() {
  local f
  for f in "$root"/rtl/board/*.sv; do
    case $(basename "$f") in
      ofp_bidir_pad.sv | ofp_clocks.sv | ofp_ddr_in.sv | ofp_ddr_out.sv) ;;
      *) echo "$f" ;;
    esac
  done
  ls "$root"/rtl/board/sim/*.sv
}

# BUILDS
# A build is kept while its content key holds: its arguments with the tree's root taken out, the tool versions and
# the contents of every file that it names or could include from its -I and -y folders. Verilator's list of the
# files that it read must lie inside that set, or the build fails, so the key never misses a source.
build_inputs() {
  local arg kind=
  for arg in "$@"; do
    case $kind in
      folder) find "$arg" -maxdepth 1 -type f ;;
      file) echo "$arg" ;;
      value) ;;
      *)
        case $arg in
          -I | -y) kind=folder; continue ;;
          -v) kind=file; continue ;;
          -o | -j | --build-jobs | --top-module | -CFLAGS | -LDFLAGS | -MAKEFLAGS) kind=value; continue ;;
          -I*) find "${arg#-I}" -maxdepth 1 -type f ;;
          -*) ;;
          *) [ -f "$arg" ] && echo "$arg" ;;
        esac ;;
    esac
    kind=
  done | sort -u
}

build_key() {
  {
    verilator --version
    "${CXX:-g++}" --version | head -1
    printf '%s\n' "$@"
    sha256sum "$root/tb/common/large_coroutines.mk"
    build_inputs "$@" | xargs -r -d '\n' sha256sum
  } | sed "s|$root/||g" | sha256sum | cut -c1-32
}

# Builds the testbench NAME from the Verilator arguments into $out/NAME, or keeps the build there while its key
# holds. A copy of the tree (a planted fault) names the original in TB_SHARED_ROOT. A build whose key is the same
# in both trees is made and kept in the original, from the original's files, so a fault is compiled only into the
# builds that read its file.
build_model() {
  local name=$1
  shift
  if [ -n "${TB_SHARED_ROOT:-}" ] && [ "$TB_SHARED_ROOT" != "$root" ]; then
    local shared_args=("${@//"$root"/$TB_SHARED_ROOT}")
    local shared_out=$TB_SHARED_ROOT/${out#"$root"/}
    if [ "$(build_key "$@")" = "$(root=$TB_SHARED_ROOT; build_key "${shared_args[@]}")" ]; then
      local status=0
      (
        root=$TB_SHARED_ROOT
        out=$shared_out
        TB_SHARED_ROOT=
        mkdir -p "$out"
        build_model "$name" "${shared_args[@]}"
      ) >/dev/null || status=1
      rm -rf "${out:?}/$name"
      ln -s "$shared_out/$name" "$out/$name"
      cp "$shared_out/$name.build.log" "$out/$name.build.log" 2>/dev/null
      echo "kept in $shared_out/$name" >>"$out/$name.build.log"
      if [ $status -ne 0 ]; then
        grep -E '%Error' "$out/$name.build.log" | head -20
        return 1
      fi
      return 0
    fi
  fi

  # Two scripts may want one build at once, so it is made under a lock and the second one keeps it. The second
  # one puts a token back while it waits and takes one again after, so a wait holds no job slot.
  local key lock token status=0 binary=$name previous= arg
  for arg in "$@"; do
    [ "$previous" = -o ] && binary=$arg
    previous=$arg
  done
  key=$(build_key "$@")
  mkdir -p "$out"
  exec {lock}>"$out/$name.lock"
  if ! flock -n "$lock"; then
    printf + >&"$slot_fd"
    flock "$lock"
    until token=$(take_token); do :; done
  fi
  if [ "$(cat "$out/$name.key" 2>/dev/null)" != "$key" ] || [ ! -x "$out/$name/$binary" ]; then
    rm -rf "${out:?}/$name" "$out/$name.key"
    local start=$SECONDS
    verilator "$@" -MAKEFLAGS "-f $root/tb/common/large_coroutines.mk" --Mdir "$out/$name" >"$out/$name.build.log" 2>&1 ||
      status=1
    echo "build time $((SECONDS - start)) s" >>"$out/$name.build.log"
    if [ $status -eq 0 ] && [ ! -x "$out/$name/$binary" ]; then
      status=1
    fi
    if [ $status -eq 0 ]; then
      local unlisted
      unlisted=$(sed 's/^[^:]*://' "$out/$name"/*__ver.d | tr ' ' '\n' | grep "^$root/" | sort -u |
        comm -23 - <(build_inputs "$@"))
      if [ -n "$unlisted" ]; then
        echo "%Error: the build read files outside its content key:" $unlisted >>"$out/$name.build.log"
        status=1
      fi
    fi
    [ $status -eq 0 ] && echo "$key" >"$out/$name.key"
  else
    echo "kept, key $key" >>"$out/$name.build.log"
  fi
  flock -u "$lock"
  exec {lock}>&-
  if [ $status -ne 0 ]; then
    grep -E '%Error' "$out/$name.build.log" | head -20
    return 1
  fi
}

# The line-rate board testbench in build/tb/stress, for its own cases, the rate runs and the board-level replay
# capture. It is built with -O3 because the rate runs simulate tens of milliseconds.
build_stress() {
  local out=$root/build/tb coverage=()
  [ -n "${OFP_COVERAGE:-}" ] && coverage=(--coverage-line)
  local core board
  mapfile -t core < <(core_sources)
  mapfile -t board < <(board_sources)
  build_model stress --binary --timing -O3 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style "${coverage[@]}" \
    --top-module tb_stress -o stress -DOFP_SYNC_MODEL -I"$root/tb/stress" -I"$root/tb/common" \
    "$root/tb/common/tb_random_pkg.sv" "${core[@]}" "$root"/rtl/ecp5/*.sv -I"$cells" -v "$cells/cells_sim.v" \
    "${board[@]}" "$root/tb/models/ofp_sdram_model.sv" "$root/tb/models/ofp_usb_chip_model.sv" \
    "$root/tb/stress/tb_stress.sv"
}

# JOB SLOTS
# Each run or build beyond a script's first takes a token from make's jobserver and gives it back when it ends,
# and Verilator's own make draws on the same tokens, so all of make ci stays within one -j. Outside make the
# script starts a jobserver of its own with TB_JOBS tokens.
slot_fd=

open_slots() {
  local auth
  auth=$(grep -oE -- '--jobserver-auth=[^ ]+' <<<"${MAKEFLAGS:-}" | tail -1)
  auth=${auth#--jobserver-auth=}
  case $auth in
    fifo:*)
      [ -p "${auth#fifo:}" ] && exec {slot_fd}<>"${auth#fifo:}" ;;
    [0-9]*,[0-9]*)
      # Both ends are one pipe, so a descriptor opened on the write end also reads it.
      [ -e "/proc/self/fd/${auth%,*}" ] && exec {slot_fd}<>"/proc/self/fd/${auth#*,}" ;;
  esac
  [ -n "$slot_fd" ] && return

  local jobs=${TB_JOBS:-$(nproc)} count
  slot_folder=$(mktemp -d "${TMPDIR:-/tmp}/slots.XXXXXX")
  trap 'rm -rf "$slot_folder"' EXIT
  mkfifo "$slot_folder/fifo"
  exec {slot_fd}<>"$slot_folder/fifo"
  for ((count = 1; count < jobs; count++)); do printf + >&"$slot_fd"; done
  export MAKEFLAGS="-j$jobs --jobserver-auth=fifo:$slot_folder/fifo"
}

# take_token: prints a token from the jobserver in hex, or fails after a second without one.
take_token() {
  python3 "$root/tb/common/take_token.py" "$slot_fd" 1
}

# spawn COMMAND...: runs the command in the background and sets spawn_number. Its output is kept until collect
# prints it, and its PASS and FAIL lines are counted then.
spawned=0
spawn_folder=
spawn_pids=()

spawn() {
  if [ -z "$spawn_folder" ]; then
    spawn_folder=$(mktemp -d "${TMPDIR:-/tmp}/runs.XXXXXX")
  fi
  # The script's own slot frees when its last running command ends, so the wait for a token looks again every
  # second. A blocking read would keep waiting after that, and with every script in the same wait nobody gives a
  # token back.
  local token=
  while [ -n "$(jobs -pr)" ]; do
    token=$(take_token) && break
    token=
  done
  spawn_number=$spawned
  spawned=$((spawned + 1))
  # The token goes back on any exit of the subshell, an error under set -u or an exit in the command included,
  # because a token that is never given back shrinks the pool for every script until make ci hangs.
  (
    if [ -n "$token" ]; then trap 'printf "\\x$token" >&"$slot_fd"' EXIT; fi
    verdicts=$spawn_folder/$spawn_number.verdicts
    : >"$verdicts"
    status=0
    "$@" || status=$?
    echo $status >"$spawn_folder/$spawn_number.status"
  ) >"$spawn_folder/$spawn_number.out" 2>&1 &
  spawn_pids[$spawn_number]=$!
}

# await NUMBER: waits for one spawned command and returns its status.
await() {
  wait "${spawn_pids[$1]}"
  return "$(cat "$spawn_folder/$1.status" 2>/dev/null || echo 1)"
}

# A command that gave no verdict passes only when it returned 0. One that was killed gave no status, and fails.
collect() {
  wait
  local number status
  for ((number = 0; number < spawned; number++)); do
    cat "$spawn_folder/$number.out"
    status=$(cat "$spawn_folder/$number.status" 2>/dev/null || echo killed)
    if [ ! -s "$spawn_folder/$number.verdicts" ] && [ "$status" != 0 ]; then
      fail "background job $number ended with status $status and no result"
      continue
    fi
    passed=$((passed + $(grep -c '^pass$' "$spawn_folder/$number.verdicts")))
    failed=$((failed + $(grep -c '^fail$' "$spawn_folder/$number.verdicts")))
  done
  rm -rf "$spawn_folder"
  spawn_folder=
  spawned=0
  spawn_pids=()
}

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
  if [ -n "${verdicts:-}" ]; then echo pass >>"$verdicts"; fi
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
  if [ -n "${verdicts:-}" ]; then echo fail >>"$verdicts"; fi
}

passed=0
failed=0
open_slots
