# the verdicts of spoiled-input cases, sourced by the scripts that run them
missed=0

verdict() {
    local name=$1 caught=$2 detail=$3
    printf '%-26s %s  %s\n' "$name" "$([[ $caught == 1 ]] && echo caught || echo MISSED)" "$detail"
    [[ $caught == 1 ]] || missed=$((missed + 1))
}

# the last line: every case caught, or the count missed and a failing exit
finish() {
    local label=$1
    if ((missed)); then
        echo "$label: $missed not caught"
        exit 1
    fi
    echo "$label: all caught"
}
